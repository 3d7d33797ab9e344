#!/usr/bin/env python3
# ----------------------------------------------------------------
# v0_patches.py  Router M1 patches around the cells' V0 cuts
# ----------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import klayout.db as db

KEY = "v0_patches"
VTS = ("R", "L", "SL")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PATCH = re.compile(r"^\s+-\s+(\S+)|M1 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", re.M)
SEGMENT = re.compile(r"M1 \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
M1_HALF_WIDTH = 9


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


def cell_cuts(platform):
    """V0 boxes of every standard cell, in nm from the cell's origin."""
    cuts = {}
    for vt in VTS:
        path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
        if not os.path.isfile(path):
            continue
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(18, 0)
        scale = layout.dbu / 0.001
        for cell in layout.each_cell():
            boxes = []
            if layer is not None:
                for found in cell.begin_shapes_rec(layer):
                    box = found.shape().bbox().transformed(found.trans())
                    boxes.append((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
            cuts[cell.name] = boxes
    if not cuts:
        raise ValueError(f"no cell GDS under {platform}/gds")
    return cuts


def cell_sizes(platform):
    sizes = {}
    for vt in VTS:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        if not os.path.isfile(path):
            continue
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def placed_cuts(text, cuts, sizes):
    """V0 boxes of the placed cells in DEF units (nm), binned by 2 um."""
    bins = collections.defaultdict(list)
    count = 0
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in COMPONENT.finditer(components):
        name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if not cuts.get(master) or master not in sizes:
            continue
        width, height = sizes[master]
        for left, bottom, right, top in cuts[master]:
            if orient == "N":
                box = (x + left, y + bottom, x + right, y + top)
            elif orient == "FN":
                box = (x + width - right, y + bottom, x + width - left, y + top)
            elif orient == "FS":
                box = (x + left, y + height - top, x + right, y + height - bottom)
            elif orient == "S":
                box = (x + width - right, y + height - top, x + width - left, y + height - bottom)
            else:
                raise ValueError(f"orientation {orient} of {name}")
            bins[(box[0] // 2000, box[1] // 2000)].append((name, box))
            count += 1
    return bins, count


def main():
    parser = argparse.ArgumentParser(description="V0 cuts that router M1 of one net leaves on two opposite edges")
    parser.add_argument("def_file")
    parser.add_argument("--listed", help="file of cells whose cut stays crossed, each with its reason")
    parser.add_argument("--inject", action="store_true",
                        help="add a patch mirrored across the first V0 that a patch touches")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR")
    try:
        if not platform:
            raise ValueError("PLATFORM_DIR is not set")
        text = open(args.def_file).read()
        if "UNITS DISTANCE MICRONS 1000 ;" not in text:
            raise ValueError("the DEF is not in units of 1 nm")
        bins, count = placed_cuts(text, cell_cuts(platform), cell_sizes(platform))
        nets = text[text.index("\nNETS "):text.index("END NETS")]
        listed = set()
        if args.listed:
            for line in open(args.listed):
                if line.strip() and not line.lstrip().startswith("#"):
                    if len(line.split()) < 2:
                        raise ValueError(f"no reason given for {line.strip()} in {args.listed}")
                    listed.add(line.split()[0])
    except (OSError, ValueError) as error:
        finish(False, f"could not run, {error}", 2)

    # A patch touches a cut when the two boxes meet or overlap
    touches = collections.defaultdict(list)
    patches = 0
    # Router M1 is either a patch or a wire stub, taken with its end
    # extensions, and kept with its net
    shapes = []
    net = None
    for line in nets.split("\n"):
        named = re.match(r"^\s+-\s+(\S+)", line)
        if named:
            net = named.group(1)
        for match in PATCH.finditer(line):
            if match.group(1):
                continue
            x, y, left, bottom, right, top = map(int, match.groups()[1:])
            shapes.append((x + left, y + bottom, x + right, y + top, net))
        for match in SEGMENT.finditer(line):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            shapes.append((min(x1, x2) - M1_HALF_WIDTH, min(y1, y2) - M1_HALF_WIDTH,
                           max(x1, x2) + M1_HALF_WIDTH, max(y1, y2) + M1_HALF_WIDTH, net))
    for patch in shapes:
        patches += 1
        for column in range(patch[0] // 2000 - 1, patch[0] // 2000 + 2):
            for row in range(patch[1] // 2000 - 1, patch[1] // 2000 + 2):
                for name, cut in bins.get((column, row), []):
                    if patch[0] <= cut[2] + 1 and cut[0] - 1 <= patch[2] and patch[1] <= cut[3] + 1 and cut[1] - 1 <= patch[3]:
                        touches[(name, cut)].append(patch)
    if args.inject and touches:
        (name, cut), found = next((key, found) for key, found in touches.items() if key[0] not in listed)
        net = found[0][4]
        below = (cut[0], cut[1] - 18, cut[2], cut[1], net)
        above = (cut[0], cut[3], cut[2], cut[3] + 18, net)
        touches[(name, cut)] += [below, above]
        print(f"injected: stubs of {net} below and above the V0 of {name}")

    # The deck fails a cut that separate router shapes of one net, stubs or
    # patches, leave on two opposite edges
    def crosses(cut, found):
        below = [f for f in found if f[1] < cut[1] and f[3] <= cut[3]]
        above = [f for f in found if f[3] > cut[3] and f[1] >= cut[1]]
        left  = [f for f in found if f[0] < cut[0] and f[2] <= cut[2]]
        right = [f for f in found if f[2] > cut[2] and f[0] >= cut[0]]
        same = lambda one, other: any(a[4] == b[4] for a in one for b in other)
        return same(below, above) or same(left, right)

    doubled = [(name, cut, found) for (name, cut), found in touches.items() if crosses(cut, found)]
    for name, cut, found in doubled:
        state = "listed, " if name in listed else ""
        print(f"{name}: {state}V0 at ({cut[0] / 1000:.3f}, {cut[1] / 1000:.3f}) um crossed by {len(found)} router M1 shapes")
    unlisted = [name for name, cut, found in doubled if name not in listed]
    figure = (f"{len(doubled)} V0 cuts crossed by router M1 ({len(doubled) - len(unlisted)} listed), "
              f"{len(touches)} met by one or more, of {count} cuts and {patches} shapes")
    finish(not unlisted, figure)


if __name__ == "__main__":
    main()
