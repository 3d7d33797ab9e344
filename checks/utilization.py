#!/usr/bin/env python3
# ----------------------------------------------------------------
# utilization.py  Starting and final standard-cell utilization
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import time

KEY = "utilization"
START_RANGE = (0.62, 0.64)
FINAL_LIMIT = 0.75
DEFAULT_HALO_UM = 1.0
SHRINK = 0.75

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SWAPPED = {"E", "W", "FE", "FW"}
CELL_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


def read_lefs():
    """Size and class of every cell and macro, and the size of every site."""
    masters = {}
    sites = {}
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise CannotRun("PLATFORM_DIR is not set")
    lef_dir = os.path.join(platform, "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise CannotRun(f"no LEF files in {lef_dir}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
                masters[name] = (width, height, block)
    return masters, sites


def read_def(path):
    """Die, rows and components of a DEF, read up to the end of the components."""
    units = None
    die = None
    rows = []
    components = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CannotRun(f"die area of more than one rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((fields[2], float(fields[3]), float(fields[4]), int(fields[7]),
                             int(fields[9]), float(fields[11]), float(fields[12])))
            elif line.startswith("COMPONENTS"):
                statement = ""
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if line.rstrip().endswith(";"):
                        components.append(statement)
                        statement = ""
                break
    if units is None or die is None or not rows or not components:
        raise CannotRun(f"{path} lacks units, die area, rows or components")
    return units, die, rows, components


def parse_component(statement, units):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise CannotRun(f"unparsed component: {statement.strip()[:80]}")
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
    return {
        "name": match.group(1),
        "master": match.group(2),
        "origin": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        "orient": place.group(4) if place else "N",
        "halo": tuple(int(value) / units for value in halo.groups()) if halo else None,
    }


def union_area(boxes):
    """Area covered by a few rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def clip(box, limit):
    x1, y1 = max(box[0], limit[0]), max(box[1], limit[1])
    x2, y2 = min(box[2], limit[2]), min(box[3], limit[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def netlist_area(path, masters):
    with open(path) as handle:
        text = handle.read()
    header = text.find(";", text.find("module"))
    if header < 0:
        raise CannotRun(f"no module header in {path}")
    area = 0.0
    count = 0
    for match in CELL_PATTERN.finditer(text, header + 1):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if master not in masters:
            raise CannotRun(f"no LEF size for {master} of {path}")
        width, height, block = masters[master]
        if block or PHYSICAL_ONLY.match(master):
            continue
        area += width * height
        count += 1
    if count == 0:
        raise CannotRun(f"no logic cells in {path}")
    return area, count


def shrink_die(source, target):
    """Copy of the DEF with the die cut to SHRINK of its width and height."""
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            if line.startswith("DIEAREA"):
                x1, y1, x2, y2 = [int(value) for value in re.findall(r"-?\d+", line)]
                x2 = x1 + int((x2 - x1) * SHRINK)
                y2 = y1 + int((y2 - y1) * SHRINK)
                line = f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
            output.write(line)
    print(f"injected: die cut to {SHRINK:.0%} of its width and height in {target}")


def main():
    parser = argparse.ArgumentParser(description="Starting and final standard-cell utilization")
    parser.add_argument("work", nargs="?", default=f"build/checks/{KEY}")
    parser.add_argument("--def", dest="def_file", default="build/otaru/final/otaru.def")
    parser.add_argument("--synth", default="build/otaru/synth/otaru.v")
    parser.add_argument("--halo", type=float, default=DEFAULT_HALO_UM,
                        help="macro keep-out in um where the DEF gives no HALO")
    parser.add_argument("--inject", choices=["shrink"])
    args = parser.parse_args()
    started = time.time()

    try:
        for path in (args.def_file, args.synth):
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        def_file = args.def_file
        if args.inject:
            os.makedirs(args.work, exist_ok=True)
            def_file = os.path.join(args.work, "otaru_shrunk.def")
            shrink_die(args.def_file, def_file)

        masters, sites = read_lefs()
        units, die_numbers, rows, statements = read_def(def_file)
        die = tuple(value / units for value in die_numbers)

        # Core as the rows' bounding box, within the die
        row_area = 0.0
        row_boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            if site not in sites:
                raise CannotRun(f"no LEF size for site {site}")
            width, height = sites[site]
            x, y = x / units, y / units
            x2 = x + (count_x * step_x / units if count_x > 1 else width)
            y2 = y + (count_y * step_y / units if count_y > 1 else height)
            row_boxes.append((x, y, x2, y2))
            row_area += (x2 - x) * (y2 - y)
        core = clip((min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                     max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)), die)
        if core is None:
            raise CannotRun("the rows lie outside the die")
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        cell_area = 0.0
        cell_count = 0
        macro_area = 0.0
        keepouts = []
        outside = []
        halos_given = 0
        for statement in statements:
            component = parse_component(statement, units)
            master = component["master"]
            if master not in masters:
                raise CannotRun(f"no LEF size for {master}")
            width, height, block = masters[master]
            if component["orient"] in SWAPPED:
                width, height = height, width
            if component["origin"] is None:
                raise CannotRun(f"{component['name']} is not placed")
            x, y = component["origin"]
            box = (x, y, x + width, y + height)
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                outside.append(component["name"])
            if block:
                macro_area += width * height
                if component["halo"]:
                    halos_given += 1
                    left, bottom, right, top = component["halo"]
                else:
                    left = bottom = right = top = args.halo
                keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
            elif not PHYSICAL_ONLY.match(master):
                cell_area += width * height
                cell_count += 1
        keepout_area = union_area([box for box in (clip(box, core) for box in keepouts) if box])
        free_area = core_area - keepout_area
        if free_area <= 0:
            raise CannotRun("no free core area outside the macros")
        synth_area, synth_count = netlist_area(args.synth, masters)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        finish(False, f"could not run, {error}", 2)

    # As the floorplan sizes the die: cells and macros over the core
    start = (synth_area + macro_area) / core_area
    final = (cell_area + macro_area) / core_area
    halo_source = f"HALO of {halos_given} macros" if halos_given else f"{args.halo} um keep-out"
    print(f"{'Item':<44}{'Area (um2)':>14}")
    print(f"{'die':<44}{(die[2] - die[0]) * (die[3] - die[1]):>14.1f}")
    print(f"{'core (rows bounding box)':<44}{core_area:>14.1f}")
    print(f"{'macros (' + str(len(keepouts)) + ')':<44}{macro_area:>14.1f}")
    print(f"{'macros with ' + halo_source:<44}{keepout_area:>14.1f}")
    print(f"{'free core area':<44}{free_area:>14.1f}")
    print(f"{'row area (placeable sites)':<44}{row_area:>14.1f}")
    print(f"{'synthesized cells (' + str(synth_count) + ')':<44}{synth_area:>14.1f}")
    print(f"{'routed logic cells (' + str(cell_count) + ')':<44}{cell_area:>14.1f}")
    print(f"{'cells and macros over core, at start':<44}{(synth_area + macro_area) / core_area:>14.1%}")
    print(f"{'final cells over row area':<44}{cell_area / row_area:>14.1%}")
    if outside:
        print(f"{len(outside)} components outside the die, first {outside[0]}")
    print(f"time: {time.time() - started:.1f} s")

    passed = START_RANGE[0] <= start <= START_RANGE[1] and final <= FINAL_LIMIT and not outside
    figure = (f"starting {start:.1%} (62 to 64%), final {final:.1%} (at most 75%) of {core_area:.0f} um2 of core"
              + (f", {len(outside)} components outside the die" if outside else ""))
    finish(passed, figure)


if __name__ == "__main__":
    main()
