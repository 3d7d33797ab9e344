#!/usr/bin/env python3
# ----------------------------------------------------------------
# view_pins.py  Abstract pin order and edges against interface tables
# ----------------------------------------------------------------

import argparse
import re
import sys

KEY = "view_pins"
EDGES = ("north", "south", "east", "west")

# AXI4 channels that run from the slave to the master
RESPONSE_CHANNELS = {"B", "R"}


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


# ================================================================
# Interface tables
# ================================================================

def sections(lines, underline):
    """Titles and bodies of the sections whose title is underlined by the character"""
    found = []
    for index in range(1, len(lines)):
        line = lines[index]
        if line and set(line) == {underline} and lines[index - 1].strip() \
                and len(line) >= len(lines[index - 1].rstrip()):
            found.append((lines[index - 1].strip(), index + 1))
    return [(title, lines[start:(found[number + 1][1] - 2 if number + 1 < len(found) else len(lines))])
            for number, (title, start) in enumerate(found)]


BORDER = re.compile(r"^=+( +=+)+\s*$")


def simple_table(lines, where):
    """Prose before the first simple table and the table's header and rows"""
    borders = [index for index, line in enumerate(lines) if BORDER.match(line)]
    if len(borders) < 3:
        raise CannotRun(f"{where}: no simple table")
    top, middle, bottom = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        cut = [line[start:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
               for number, (start, _) in enumerate(spans)]
        if any(line[end:spans[number + 1][0]].strip()
               for number, (_, end) in enumerate(spans[:-1]) if end < len(line)):
            raise CannotRun(f"{where}: text between the columns of {line.strip()!r}")
        return cut

    header = cells(lines[top + 1])
    if middle != top + 2:
        raise CannotRun(f"{where}: header of more than one line")
    rows = []
    for line in lines[middle + 1:bottom]:
        if not line.strip():
            raise CannotRun(f"{where}: blank line inside the table")
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
        else:
            raise CannotRun(f"{where}: table starts with a continuation line")
    return "\n".join(lines[:top]), header, rows


def edge_of(prose, where):
    named = {edge for edge in EDGES if re.search(rf"\b{edge} edge\b", prose, re.I)}
    if len(named) != 1:
        raise CannotRun(f"{where}: the text names {len(named)} edges, not one")
    return named.pop()


def bits(name, high, low, where):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    if high < low:
        raise CannotRun(f"{where}: bus {name} runs upwards")
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


SIGNAL = re.compile(r"^([a-z][a-z_0-9]*)(?:\[(\d+):(\d+)\])?$")


def signal_list(text, where):
    signals = []
    for item in text.split(","):
        match = SIGNAL.match(item.strip())
        if not match:
            raise CannotRun(f"{where}: can't read the signal {item.strip()!r}")
        signals.append(match.groups())
    return signals


def port_table(header, rows, where):
    """Rows of the port table as [(port bits, direction)]"""
    if header[:3] != ["Port", "Dir", "Width"]:
        raise CannotRun(f"{where}: port table with columns {header}")
    signals = []
    for row in rows:
        name, direction, width = row[:3]
        if direction not in ("in", "out") or not width.isdigit() or not SIGNAL.match(name):
            raise CannotRun(f"{where}: can't read the row {' '.join(row)!r}")
        names = [name] if width == "1" else bits(name, int(width) - 1, 0, where)
        signals.append((names, "input" if direction == "in" else "output"))
    return signals


def stream_table(header, rows, where):
    """Interfaces in the order of the table, each as a list of channels
    [(channel, [(port bits, direction)])]"""
    if header[:4] != ["Order", "Prefix", "Clock", "Signals"]:
        raise CannotRun(f"{where}: interface table with columns {header}")
    interfaces = []
    for row in rows:
        order, prefix, _, text = row[:4]
        match = re.match(r"^``(\w+_)``\s+\((in|out|master)\)$", prefix)
        if not order.isdigit() or int(order) != len(interfaces) + 1 or not match:
            raise CannotRun(f"{where}: can't read the row {' '.join(row)!r}")
        prefix, role = match.groups()
        channels = []
        if re.match(r"^[A-Z]+\s*:", text):
            if role != "master":
                raise CannotRun(f"{where}: channels on the {role} interface {prefix}")
            named = {}
            for item in text.split(";"):
                item = item.strip()
                copy = re.match(r"^([A-Z]+) as ([A-Z]+)$", item)
                own = re.match(r"^([A-Z]+):\s*(.+)$", item)
                if copy and copy.group(2) in named:
                    channel, signals = copy.group(1), named[copy.group(2)]
                elif own:
                    channel, signals = own.group(1), signal_list(own.group(2), where)
                else:
                    raise CannotRun(f"{where}: can't read the channel {item!r}")
                named[channel] = signals
                channels.append((channel, signals))
        elif role in ("in", "out"):
            channels.append(("", signal_list(text, where)))
        else:
            raise CannotRun(f"{where}: master interface {prefix} without channels")

        described = []
        for channel, signals in channels:
            inward = role == "in" or (role == "master" and channel in RESPONSE_CHANNELS)
            ports = []
            for name, high, low in signals:
                forward = not name.endswith("ready")
                direction = "input" if inward == forward else "output"
                ports.append((bits(prefix + channel.lower() + name, high, low, where), direction))
            described.append((channel, ports))
        interfaces.append((prefix, described))
    return interfaces


def name_order(ports):
    """Signals of one AXI4 channel as the layout places them, by name"""
    return sorted(ports, key=lambda port: port[0][0].split("[")[0])


def read_interface(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    ports = [body for title, body in sections(lines, "=") if re.match(r"^1\s+Ports$", title)]
    if len(ports) != 1:
        raise CannotRun(f"{path}: no single section '1 Ports'")
    parts = sections(ports[0], "-")
    if len(parts) != 2:
        raise CannotRun(f"{path}: section 1 has {len(parts)} subsections, not two")

    tables = []
    for title, body in parts:
        prose, header, rows = simple_table(body, f"{path} {title}")
        edge = edge_of(prose, f"{path} {title}")
        if header[0] == "Port":
            interfaces = [(names[0].split("[")[0], [("", [(names, direction)])])
                          for names, direction in port_table(header, rows, f"{path} {title}")]
        else:
            interfaces = stream_table(header, rows, f"{path} {title}")
        tables.append((title, edge, interfaces))
    return tables


# ================================================================
# Abstract
# ================================================================

def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    shift = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

    pins = []
    for match in re.finditer(r"^[ \t]*PIN (\S+)[ \t]*$(.*?)^[ \t]*END (\S+)[ \t]*$", body, re.M | re.S):
        name, inside, closing = match.groups()
        if closing != name:
            raise CannotRun(f"{path}: PIN {name} closed as {closing}")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", inside, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", inside, re.M)
        if "POLYGON" in inside:
            raise CannotRun(f"{path}: PIN {name} has polygons")
        rects = [tuple(float(value) + shift[number % 2] for number, value in enumerate(rect))
                 for rect in re.findall(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;",
                                        inside, re.M)]
        if not direction or not rects:
            raise CannotRun(f"{path}: PIN {name} without direction or shapes")
        pins.append({"name": name, "direction": direction.group(1).lower(),
                     "use": use.group(1).upper() if use else "SIGNAL", "rects": rects,
                     "span": match.span()})
    if not pins:
        raise CannotRun(f"{path}: no pins")
    return text, macro.start(1), (float(size.group(1)), float(size.group(2))), pins


def pin_edge(rects, width, height):
    low_x = min(rect[0] for rect in rects)
    low_y = min(rect[1] for rect in rects)
    high_x = max(rect[2] for rect in rects)
    high_y = max(rect[3] for rect in rects)
    touching = [edge for edge, on in (("south", abs(low_y) < 1e-6), ("north", abs(high_y - height) < 1e-6),
                                      ("west", abs(low_x) < 1e-6), ("east", abs(high_x - width) < 1e-6)) if on]
    along = (low_x + high_x) / 2 if touching and touching[0] in ("south", "north") else (low_y + high_y) / 2
    return touching, along


# ================================================================
# Bad inputs
# ================================================================

def port_block(text, offset, pin):
    """Start and end of the PORT statements of a pin in the LEF text"""
    start, end = pin["span"]
    inside = text[offset + start:offset + end]
    first = re.search(r"^\s*PORT\s*$", inside, re.M)
    last = list(re.finditer(r"^    END\s*$", inside, re.M))
    if not first or not last:
        raise CannotRun(f"PIN {pin['name']} has no PORT block")
    return offset + start + first.start(), offset + start + last[-1].end()


def make_bad(text, offset, pins, tables, how):
    by_name = {pin["name"]: pin for pin in pins}
    north = [interfaces for _, edge, interfaces in tables if edge == "north"]
    if not north or len(north[0]) < 2:
        raise CannotRun("no two north interfaces to make a bad input from")
    def first_pin(interface):
        _, channels = interface
        _, ports = channels[0]
        names, _ = ports[0]
        return by_name[names[0]]

    first = first_pin(north[0][0])
    second = first_pin(north[0][1])

    if how == "swap":
        spans = sorted([port_block(text, offset, first), port_block(text, offset, second)])
        blocks = [text[start:end] for start, end in spans]
        (start_a, end_a), (start_b, end_b) = spans
        note = f"{first['name']} and {second['name']} swapped"
        return text[:start_a] + blocks[1] + text[end_a:start_b] + blocks[0] + text[end_b:], note

    start, end = port_block(text, offset, second)
    drop = min(rect[1] for rect in second["rects"])

    def lowered(match):
        x_low, y_low, x_high, y_high = (float(value) for value in match.groups())
        return f"RECT  {x_low:g} {y_low - drop:g} {x_high:g} {y_high - drop:g} ;"

    moved = re.sub(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", lowered, text[start:end])
    return text[:start] + moved + text[end:], f"{second['name']} moved to the south edge"


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--top", default="otaru")
    parser.add_argument("--bad", choices=("swap", "south"), help="write a bad copy of the abstract and stop")
    parser.add_argument("--out", help="where the bad copy goes")
    args = parser.parse_args()

    try:
        tables = read_interface(args.interface)
        text, offset, (width, height), pins = read_lef(args.lef, args.top)
        if args.bad:
            if not args.out:
                raise CannotRun("--bad needs --out")
            bad, note = make_bad(text, offset, pins, tables, args.bad)
            with open(args.out, "w") as handle:
                handle.write(bad)
            print(f"{KEY}: {note} in {args.out}")
            return
    except (OSError, CannotRun) as error:
        finish(False, f"could not run, {error}", 2)

    # Expected ports, in the order of the tables, and their place on the edge
    expected = {}
    table_order = []
    north_interfaces = []
    for _, edge, interfaces in tables:
        for rank, (interface, channels) in enumerate(interfaces):
            if edge == "north":
                north_interfaces.append(interface)
            for channel_rank, (channel, ports) in enumerate(channels):
                ordered = name_order(ports) if channel else ports
                for names, direction in ports:
                    within = ordered.index((names, direction))
                    for bit, name in enumerate(names):
                        if name in expected:
                            finish(False, f"could not run, {name} is in the tables twice", 2)
                        expected[name] = {"edge": edge, "direction": direction,
                                          "key": (rank, channel_rank, within, bit)}
                        table_order.append(name)

    problems = []
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = len(pins) - len(signal_pins)
    names = [pin["name"] for pin in signal_pins]
    for name in sorted(set(names) - set(expected)):
        problems.append(f"{name} is in the abstract and in no table")
    for name in sorted(set(expected) - set(names)):
        problems.append(f"{name} is in a table and not in the abstract")
    if len(set(names)) != len(names):
        problems.append("the abstract lists a pin twice")

    # Order of the PIN statements
    listed = [name for name in names if name in expected]
    wanted = [name for name in table_order if name in set(names)]
    if listed != wanted:
        first = next(index for index, (have, want) in enumerate(zip(listed, wanted)) if have != want)
        problems.append(f"PIN statement {first + 1} is {listed[first]}, the tables put {wanted[first]} there")

    # Edges and directions
    placed = {}
    for pin in signal_pins:
        if pin["name"] not in expected:
            continue
        want = expected[pin["name"]]
        touching, along = pin_edge(pin["rects"], width, height)
        if len(touching) != 1:
            problems.append(f"{pin['name']} touches {len(touching)} edges")
            continue
        if touching[0] != want["edge"]:
            problems.append(f"{pin['name']} is on the {touching[0]} edge, the table puts it on the {want['edge']}")
        if pin["direction"] != want["direction"]:
            problems.append(f"{pin['name']} is {pin['direction']}, the table makes it {want['direction']}")
        placed.setdefault(touching[0], []).append((along, pin["name"]))

    # North edge from west to east, interface by interface
    north = [name for _, name in sorted(placed.get("north", [])) if expected[name]["edge"] == "north"]
    reversals = [(west, east) for west, east in zip(north, north[1:])
                 if expected[east]["key"] <= expected[west]["key"]]
    if reversals:
        west, east = reversals[0]
        problems.append(f"{len(reversals)} north pins out of order, {east} east of {west} first")

    # The layout places AXI4 channel signals in name order, which may differ
    # from the order the table lists them in
    renamed = []
    for _, edge, interfaces in tables:
        for interface, channels in interfaces:
            for channel, ports in channels:
                if channel and name_order(ports) != ports:
                    renamed.append(f"{interface}{channel.lower()}")
    if renamed:
        print(f"note: signals of {', '.join(renamed)} go west to east in name order, not table order")

    for line in problems[:20]:
        print(f"problem: {line}")
    if len(problems) > 20:
        print(f"problem: {len(problems) - 20} more")
    edges = ", ".join(f"{len(placed.get(edge, []))} {edge}" for edge in EDGES if placed.get(edge))
    figure = (f"{len(signal_pins)} signal pins ({edges}), {len(north_interfaces)} north interfaces, "
              f"{supplies} supply pins")
    if problems:
        finish(False, f"{figure}; {len(problems)} problem{'s' if len(problems) > 1 else ''}")
    finish(True, figure)


if __name__ == "__main__":
    main()
