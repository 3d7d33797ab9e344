#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_map.py  Static IR drop maps of the supply rails
# ----------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

SUPPLY_V = 0.7
SCALE_LOAD = 1.25
LIMIT_PCT = 3.0
FULL_LOAD_LIMIT_PCT = LIMIT_PCT / SCALE_LOAD
DEFAULT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


# ================================================================
# Layout
# ================================================================

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
REGION = re.compile(r"^\s*-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, f"{master}.lef")
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(path).read(), re.M)
        if not match:
            raise Unreadable(f"no SIZE in {path}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, lef_dir):
    """Die, fence regions, SRAM boxes and the component count of the final layout"""
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    units = die = components = None
    regions = {}
    placed = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    die = [min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points)]
                elif line.startswith("REGIONS"):
                    section = "regions"
                elif line.startswith("COMPONENTS"):
                    components = int(line.split()[1])
                    section = "components"
            elif line.startswith("END "):
                if section == "components":
                    break
                section = None
            elif section == "regions":
                match = REGION.match(line)
                if match:
                    points = [(int(x), int(y)) for x, y in POINT.findall(match.group(2))]
                    regions[match.group(1)] = [min(x for x, _ in points), min(y for _, y in points),
                                               max(x for x, _ in points), max(y for _, y in points)]
            elif "fakeram" in line:
                component = COMPONENT.match(line)
                placement = PLACEMENT.search(line)
                if not component or not placement:
                    raise Unreadable(f"unparsed macro line in {path}: {line.strip()[:100]}")
                placed.append((component.group(1), component.group(2), placement.groups()))
    if units is None or die is None or components is None:
        raise Unreadable(f"no units, die area or components in {path}")

    sizes = macro_sizes(lef_dir, {master for _, master, _ in placed})
    macros = {}
    for name, master, (x, y, orient) in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    return {"die": [value / units for value in die], "components": components, "macros": macros,
            "regions": {name: [value / units for value in box] for name, box in regions.items()}}


def distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def place_name(layout, instance, x, y):
    if instance in layout["macros"]:
        return f"macro {instance}"
    for kind, boxes in (("region", layout["regions"]), ("macro", layout["macros"])):
        for name, box in boxes.items():
            if distance(box, x, y) == 0.0:
                return f"inside {kind} {name}"
    candidates = [(distance(box, x, y), kind, name) for kind, boxes in
                  (("macro", layout["macros"]), ("region", layout["regions"])) for name, box in boxes.items()]
    if not candidates:
        return "macros and regions not known without the DEF"
    gap, kind, name = min(candidates)
    return f"{gap:.1f} um from {kind} {name}"


# ================================================================
# Solver output
# ================================================================

def read_rows(path, header, columns, truncate):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    if truncate:
        text = text[:len(text) // 2]
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split(",") != header:
        raise Unreadable(f"{path} does not start with the header {','.join(header)}")
    if len(lines) < 2:
        raise Unreadable(f"{path} holds no rows")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:80]}")
        try:
            rows.append([fields[index] if kind is str else float(fields[index]) for index, kind in columns])
        except ValueError:
            raise Unreadable(f"{path} line {number} unparsed: {line[:80]}")
        if any(isinstance(value, float) and not math.isfinite(value) for value in rows[-1]):
            raise Unreadable(f"{path} line {number} holds a value that is not finite: {line[:80]}")
    return rows


def read_rail(folder, net, layout, truncate):
    path = os.path.join(folder, f"{net}.voltage.csv")
    rows = read_rows(path, VOLTAGE_HEADER, [(0, str), (1, str), (3, float), (4, float), (5, float)], truncate)
    terminals = {row[1] for row in rows}
    if terminals != {net}:
        raise Unreadable(f"{path} holds terminals {sorted(terminals)} for net {net}")
    if layout["components"] is not None and len(rows) != layout["components"]:
        raise Unreadable(f"{path} holds {len(rows)} instances and the layout {layout['components']}, "
                         "so it is cut short or of another layout")
    x = np.array([row[2] for row in rows])
    y = np.array([row[3] for row in rows])
    volts = np.array([row[4] for row in rows])
    x0, y0, x1, y1 = layout["die"]
    outside = (x < x0 - 1) | (x > x1 + 1) | (y < y0 - 1) | (y > y1 + 1)
    if outside.any():
        index = int(np.argmax(outside))
        raise Unreadable(f"{path} places {rows[index][0]} at ({x[index]}, {y[index]}), outside the die")

    # A ground rail sits near 0 V and rises, a supply sits near the supply and falls
    ground = float(volts.mean()) < SUPPLY_V / 2
    drop = volts if ground else SUPPLY_V - volts
    worst = int(np.argmax(drop))

    currents = read_rows(os.path.join(folder, f"{net}.current.csv"), CURRENT_HEADER,
                         [(0, str), (1, float), (2, float), (6, float)], truncate)
    peak = max(currents, key=lambda row: abs(row[3]))

    power = None
    log = os.path.join(folder, f"{net}.log")
    if os.path.isfile(log):
        match = re.search(r"^Total power\s*:\s*([-\d.eE+]+)\s*W", open(log).read(), re.M)
        power = float(match.group(1)) if match else None
    return {"net": net, "x": x, "y": y, "drop": drop, "worst": worst, "ground": ground,
            "instance": rows[worst][0].replace("\\", ""), "peak": peak, "power": power,
            "names": [row[0].replace("\\", "") for row in rows]}


# ================================================================
# Picture
# ================================================================

# Sequential colour scale, low to high drop
COLOUR_STOPS = [(0.00, (20, 24, 82)), (0.25, (30, 90, 170)), (0.50, (20, 160, 150)),
                (0.75, (150, 200, 60)), (0.90, (245, 205, 30)), (1.00, (220, 50, 30))]
EMPTY = (232, 232, 232)
OUTLINE = (70, 70, 70)
INK = (0, 0, 0)
PAPER = (255, 255, 255)

# 5 by 7 glyphs, row by row from the top
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "-": "..... ..... ..... ##### ..... ..... .....",
    " ": "..... ..... ..... ..... ..... ..... .....",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "a": "..... ..... .###. ....# .#### #...# .####",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
    "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
}
GLYPH_WIDTH, GLYPH_HEIGHT = 5, 7


def colour_table(steps=256):
    table = np.zeros((steps, 3), dtype=np.uint8)
    for index in range(steps):
        level = index / (steps - 1)
        for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
            if low <= level <= high:
                weight = (level - low) / (high - low)
                table[index] = [round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour)]
                break
    return table


def draw_text(image, text, left, top, scale=2, colour=INK):
    for offset, char in enumerate(text):
        bits = GLYPHS.get(char)
        if bits is None:
            raise ValueError(f"no glyph for {char!r}")
        for row, pattern in enumerate(bits.split()):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    x = left + (offset * (GLYPH_WIDTH + 1) + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = colour
    return left + len(text) * (GLYPH_WIDTH + 1) * scale


def draw_frame(image, left, top, right, bottom, colour, width=1):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(rail, layout, path, bin_um, pixels_per_bin):
    x0, y0, x1, y1 = layout["die"]
    pixels_per_um = pixels_per_bin / bin_um
    bins_x = int(math.ceil((x1 - x0) / bin_um))
    bins_y = int(math.ceil((y1 - y0) / bin_um))
    columns, rows = bins_x * pixels_per_bin, bins_y * pixels_per_bin
    scale_top = max(FULL_LOAD_LIMIT_PCT / 100 * SUPPLY_V, float(rail["drop"].max()))
    table = colour_table()

    def level(value):
        return np.clip((np.asarray(value) / scale_top * 255).astype(int), 0, 255)

    # Worst drop in each bin
    worst = np.full(bins_y * bins_x, -1.0)
    column = np.clip(((rail["x"] - x0) / bin_um).astype(int), 0, bins_x - 1)
    row = np.clip(((y1 - rail["y"]) / bin_um).astype(int), 0, bins_y - 1)
    np.maximum.at(worst, row * bins_x + column, rail["drop"])
    worst = worst.reshape(bins_y, bins_x)

    # A bin between two rails of one net holds no point, so it takes its neighbours' worst
    padded = np.pad(worst, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + bins_y, 1 + dx:1 + dx + bins_x]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = np.where(worst >= 0, worst, neighbours)

    plot = np.empty((bins_y, bins_x, 3), dtype=np.uint8)
    plot[:] = EMPTY
    covered = worst >= 0
    plot[covered] = table[level(worst[covered])]
    plot = plot.repeat(pixels_per_bin, axis=0).repeat(pixels_per_bin, axis=1)

    # Every macro is one point of the solver, so its box is filled whole
    index = {name: position for position, name in enumerate(rail["names"]) if name in layout["macros"]}
    for name, box in layout["macros"].items():
        left, right = int((box[0] - x0) * pixels_per_um), int(math.ceil((box[2] - x0) * pixels_per_um))
        top, bottom = int((y1 - box[3]) * pixels_per_um), int(math.ceil((y1 - box[1]) * pixels_per_um))
        if name in index:
            plot[top:bottom, left:right] = table[level(rail["drop"][index[name]])]
        draw_frame(plot, left, top, right, bottom, OUTLINE)

    # Worst point
    centre_x = int((rail["x"][rail["worst"]] - x0) * pixels_per_um)
    centre_y = int((y1 - rail["y"][rail["worst"]]) * pixels_per_um)
    grid_y, grid_x = np.ogrid[:rows, :columns]
    radius = np.hypot(grid_x - centre_x, grid_y - centre_y)
    plot[(radius >= 8) & (radius <= 14)] = PAPER
    plot[(radius >= 10) & (radius <= 12)] = INK

    # Page with title and colour bar
    margin, title_height, bar_width = 20, 64, 190
    image = np.empty((rows + title_height + 2 * margin, columns + bar_width + 2 * margin, 3), dtype=np.uint8)
    image[:] = PAPER
    image[margin + title_height:margin + title_height + rows, margin:margin + columns] = plot
    draw_frame(image, margin - 1, margin + title_height - 1, margin + columns + 1,
               margin + title_height + rows + 1, INK)
    drop_mv = rail["drop"][rail["worst"]] * 1e3
    percent = drop_mv / (SUPPLY_V * 1e3) * 100
    draw_text(image, f"{rail['net']} drop at full load, worst {drop_mv:.1f} mV ({percent:.2f}%)",
              margin, margin)
    draw_text(image, f"{SCALE_LOAD:g}x full load: {percent * SCALE_LOAD:.2f}% (limit {LIMIT_PCT:g}%), "
              f"die {x1 - x0:.1f} x {y1 - y0:.1f} um", margin, margin + 28)

    bar_left = margin + columns + 30
    bar_top = margin + title_height
    for offset in range(rows):
        image[bar_top + offset, bar_left:bar_left + 24] = table[255 - offset * 255 // (rows - 1)]
    draw_frame(image, bar_left - 1, bar_top - 1, bar_left + 25, bar_top + rows + 1, INK)
    for step in range(5):
        value = scale_top * step / 4
        y = bar_top + rows - 1 - round((rows - 1) * step / 4)
        image[y, bar_left + 25:bar_left + 32] = INK
        label = f"{value * 1e3:.1f}" + (f" ({value / SUPPLY_V * 100:.1f}%)" if step == 4 else "")
        draw_text(image, label, bar_left + 36, min(max(y - 7, bar_top), bar_top + rows - 14))
    draw_text(image, "mV", bar_left, bar_top - 22)
    write_png(path, image)


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of each supply rail")
    parser.add_argument("folder", help="the ir folder of one sign-off run (build/signoff/RUN/ir)")
    parser.add_argument("--def", dest="def_file", default="build/otaru/final/otaru.def")
    parser.add_argument("--die", help="die as X0,Y0,X1,Y1 in um, in place of the DEF")
    parser.add_argument("--lef-dir", default=DEFAULT_LEF_DIR, help="folder of the SRAM LEF files")
    parser.add_argument("--out", help="folder for ir_NET.png")
    parser.add_argument("--bin-um", type=float, default=1.0, help="map resolution")
    parser.add_argument("--pixels-per-bin", type=int, default=3)
    parser.add_argument("--inject", choices=["truncated"], help="read each CSV cut short at half its length")
    args = parser.parse_args()

    try:
        if args.die:
            try:
                die = [float(value) for value in args.die.split(",")]
            except ValueError:
                die = []
            if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
                raise Unreadable(f"--die takes X0,Y0,X1,Y1 in um, not {args.die}")
            layout = {"die": die, "components": None, "macros": {}, "regions": {}}
        else:
            layout = read_def(args.def_file, args.lef_dir)
        nets = sorted(os.path.basename(path)[:-len(".voltage.csv")]
                      for path in glob.glob(os.path.join(args.folder, "*.voltage.csv")))
        if not nets:
            raise Unreadable(f"no NET.voltage.csv in {args.folder}")
        rails = [read_rail(args.folder, net, layout, args.inject == "truncated") for net in nets]
    except Unreadable as error:
        print(f"ir_map: ERROR {error}")
        return 1

    x0, y0, x1, y1 = layout["die"]
    source = f"die {x1 - x0:.2f} x {y1 - y0:.2f} um from " + (
        "--die" if args.die else f"{args.def_file}, {layout['components']} instances, {len(layout['macros'])} SRAMs")
    print(f"ir_map: {args.folder}, {source}")
    if args.die:
        print("ir_map: without the DEF the instance count and the macros are not checked")
    for rail in rails:
        worst = rail["worst"]
        drop_mv = rail["drop"][worst] * 1e3
        percent = drop_mv / (SUPPLY_V * 1e3) * 100
        x, y = rail["x"][worst], rail["y"][worst]
        power = f"{rail['power'] * 1e3:.0f} mW" if rail["power"] is not None else "not given in its log"
        peak = rail["peak"]
        print(f"{rail['net']}: worst drop {drop_mv:.2f} mV ({percent:.2f}% of {SUPPLY_V:g} V) at "
              f"({x:.3f}, {y:.3f}) um, {place_name(layout, rail['instance'], x, y)}")
        print(f"{rail['net']}: at {SCALE_LOAD:g} times full load {drop_mv * SCALE_LOAD:.2f} mV "
              f"({percent * SCALE_LOAD:.2f}%), limit {LIMIT_PCT:g}%")
        print(f"{rail['net']}: {'ground' if rail['ground'] else 'supply'} rail, {len(rail['drop'])} points, "
              f"mean drop {rail['drop'].mean() * 1e3:.2f} mV, power {power}, largest segment current "
              f"{abs(peak[3]) * 1e3:.2f} mA on {peak[0]} at ({peak[1]:.3f}, {peak[2]:.3f}) um")
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            path = os.path.join(args.out, f"ir_{rail['net'].lower()}.png")
            draw_map(rail, layout, path, args.bin_um, args.pixels_per_bin)
            print(f"{rail['net']}: map {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
