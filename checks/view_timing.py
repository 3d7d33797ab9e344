#!/usr/bin/env python3
# ----------------------------------------------------------------
# view_timing.py  Slow-corner timing model against flat timing
# ----------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

KEY = "view_timing"
TIME_LIMIT_S = 1800
PICKS_PER_DIRECTION = 4

# A model figure may lean 2 ps towards optimism, which covers rounding, the
# chord of the output tables at the SDC load and the timers' delay
# calculation, and stays within a quarter of the 8 ps hold uncertainty. It may
# lean 35 ps towards pessimism, the widest spread between the state-dependent
# arcs of one pin of a kit cell at SS (33 ps on AO333x2), because the timer
# that writes the model and this one do not time such cells alike.
OPTIMISM_PS = 2.0
PESSIMISM_PS = 35.0

# Sign that turns model minus flat into pessimism
PESSIMISTIC = {"setup": 1, "hold": 1, "late": 1, "early": -1}

INTERFACES = [
    ("put", r"put_"),
    ("idx", r"idx_"),
    ("page", r"page_"),
    ("vic", r"vic_"),
    ("axi", r"axi_"),
    ("scan", r"scan_"),
    ("reset", r".*_rst_n$"),
    ("clock", r"clk_"),
]


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


# ================================================================
# Netlist ports and model pins
# ================================================================

def read_ports(path):
    """Port bits of the flat netlist as {name: direction}"""
    ports = {}
    with open(path) as handle:
        header = True
        for line in handle:
            if header:
                header = ");" not in line
                continue
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$", line)
            if not match:
                break
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CannotRun(f"{path}: no port declarations after the module header")
    return ports


PIN_HEADER = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)


def model_pin_spans(text):
    """Each pin of the model as {name: (start, end)} of its text"""
    headers = list(PIN_HEADER.finditer(text))
    spans = {}
    for index, match in enumerate(headers):
        if match.group(1) == "pin":
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            spans[match.group(2)] = (match.end(), end)
    if not spans:
        raise CannotRun("the model has no pins")
    return spans


def read_model_pins(text, spans):
    """Model pins as {name: set of related pins}"""
    return {name: set(re.findall(r'related_pin\s*:\s*"([^"]+)"', text[start:end]))
            for name, (start, end) in spans.items()}


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.match(pattern, name):
            return interface
    raise CannotRun(f"port {name} belongs to no interface")


def name_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def choose_sample(ports, model_pins):
    """Per interface and direction, the first, the last and evenly spaced
    ports between them in name order, among the ports the model times"""
    sample = []
    for interface, _ in INTERFACES:
        if interface == "clock":
            continue
        for direction in ("input", "output"):
            timed = sorted((name for name, way in ports.items()
                            if way == direction and interface_of(name) == interface
                            and model_pins.get(name)), key=name_key)
            if not timed:
                continue
            count = min(PICKS_PER_DIRECTION, len(timed))
            picks = sorted({round(index * (len(timed) - 1) / max(count - 1, 1)) for index in range(count)})
            sample.extend(timed[pick] for pick in picks)
    return sample


# ================================================================
# Bad input
# ================================================================

def shift_one_arc(text, spans, sample, ports, shift):
    """The model with the setup values of the first sampled input moved"""
    table = re.compile(r"timing_type\s*:\s*setup_rising\s*;.*?rise_constraint\s*\([^)]*\)\s*\{\s*"
                       r"values\s*\((.*?)\);", re.S)
    for name in sample:
        if ports[name] != "input":
            continue
        start, end = spans[name]
        match = table.search(text, start, end)
        if not match:
            continue
        moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                       lambda number: f"{float(number.group(0)) + shift:.2f}", match.group(1))
        return name, text[:match.start(1)] + moved + text[match.end(1):]
    raise CannotRun("no sampled input has a setup arc to shift")


# ================================================================
# Timing sessions
# ================================================================

def run_sta(side, settings, work, threads):
    figures = os.path.join(work, f"{side}.figures")
    log_path = os.path.join(work, f"{side}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, VIEW_SIDE=side, VIEW_FIGURES=figures, **settings)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-threads", str(threads), "-no_splash", "-exit", script],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{side} timing timed out after {TIME_LIMIT_S} s")
    if status != 0:
        with open(log_path) as log:
            errors = [line.strip() for line in log if line.startswith("Error")]
        raise CannotRun(f"{side} timing stopped with {status}: {errors[-1] if errors else 'see ' + log_path}")
    return read_figures(figures, side), time.time() - started


def read_figures(path, side):
    slacks = {}
    figures = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split() or [""]
            if fields[0] == "slack" and len(fields) == 4:
                slacks[fields[1]] = fields[2:]
            elif fields[0] == "figure" and len(fields) == 6 and fields[3] in PESSIMISTIC \
                    and re.match(r"^-?\d+\.\d+$", fields[5]):
                figures[tuple(fields[1:5])] = float(fields[5])
            elif fields[0] == "end" and len(fields) == 2:
                ended = True
            else:
                raise CannotRun(f"{side} figures: unparsed line {line.strip()!r}")
    if not ended:
        raise CannotRun(f"{side} figures end early")
    timed = {name for name, values in slacks.items() if any(value != "INF" for value in values)}
    return timed, figures


def write_wrapper(path, ports, top):
    """A top with the block's ports and the model as its only instance"""
    buses = {}
    for name, direction in ports.items():
        base, bit = name_key(name)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module {top}_model_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits != [-1] else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {top} u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", required=True, help="slow-corner model of the block")
    parser.add_argument("--sdc", required=True, help="the SDC the model was written from")
    parser.add_argument("--cell-libs", default=os.environ.get("SLOW_CELL_LIBS", ""))
    parser.add_argument("--macro-libs", default=os.environ.get("MACRO_LIBS", ""))
    parser.add_argument("--top", default="otaru")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--optimism", type=float, default=OPTIMISM_PS, help="ps a figure may lean to optimism")
    parser.add_argument("--pessimism", type=float, default=PESSIMISM_PS, help="ps a figure may lean to pessimism")
    parser.add_argument("--shift-arc", metavar="LIB", help="write a copy of the model with one arc moved and stop")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in (args.netlist, args.spef, args.lib, args.sdc):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        cell_libs = args.cell_libs.split()
        macro_libs = args.macro_libs.split()
        if not cell_libs or not macro_libs:
            raise CannotRun("the cell and macro libraries are not given")
        for path in cell_libs + macro_libs:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        if not shutil.which("sta"):
            raise CannotRun("sta is not on PATH")
        os.makedirs(args.work, exist_ok=True)

        ports = read_ports(args.netlist)
        with open(args.lib) as handle:
            lib_text = handle.read()
        spans = model_pin_spans(lib_text)
        model_pins = read_model_pins(lib_text, spans)
        missing = sorted(set(ports) ^ set(model_pins))
        if missing:
            raise CannotRun(f"{len(missing)} ports differ between netlist and model, {missing[0]} first")
        sample = choose_sample(ports, model_pins)

        if args.shift_arc:
            shift = -(args.optimism + args.pessimism + 1)
            name, moved = shift_one_arc(lib_text, spans, sample, ports, shift)
            with open(args.shift_arc, "w") as handle:
                handle.write(moved)
            print(f"{KEY}: setup rise of {name} moved by {shift:+.1f} ps in {args.shift_arc}")
            return

        port_list = os.path.join(args.work, "sample.ports")
        with open(port_list, "w") as handle:
            handle.write("\n".join(sample) + "\n")
        wrapper = os.path.join(args.work, "model_top.v")
        write_wrapper(wrapper, ports, args.top)

        common = {"VIEW_CELL_LIBS": " ".join(cell_libs), "VIEW_MACRO_LIBS": " ".join(macro_libs),
                  "VIEW_SDC": args.sdc, "VIEW_PORTS": port_list}
        (model_timed, model), model_time = run_sta(
            "model", dict(common, VIEW_MODEL_LIB=args.lib, VIEW_NETLIST=wrapper,
                          VIEW_TOP=f"{args.top}_model_top"), args.work, args.threads)
        (flat_timed, flat), flat_time = run_sta(
            "flat", dict(common, VIEW_SPEF=args.spef, VIEW_NETLIST=args.netlist,
                         VIEW_TOP=args.top), args.work, args.threads)
    except (OSError, CannotRun) as error:
        finish(False, f"could not run, {error}", 2)

    # Ports timed on one side only
    failures = []
    for side, extra in (("model", model_timed - flat_timed), ("flat", flat_timed - model_timed)):
        if extra:
            failures.append(f"{len(extra)} ports timed in the {side} alone, {sorted(extra, key=name_key)[0]} first")

    # Figures side by side, as pessimism of the model
    rows = {}
    outside = []
    compared = set()
    for key in sorted(set(model) | set(flat)):
        name, clock, kind, edge = key
        if key not in model or key not in flat:
            outside.append(f"{name} {kind} {edge} on {clock} only in the {'flat' if key in flat else 'model'}")
            continue
        compared.add(name)
        lean = PESSIMISTIC[kind] * (model[key] - flat[key])
        row = rows.setdefault(interface_of(name), {"ports": set(), "figures": 0, "low": None, "high": None})
        row["ports"].add(name)
        row["figures"] += 1
        if row["low"] is None or lean < row["low"][0]:
            row["low"] = (lean, f"{name} {kind} {edge}")
        if row["high"] is None or lean > row["high"][0]:
            row["high"] = (lean, f"{name} {kind} {edge}")
        if lean < -args.optimism or lean > args.pessimism:
            outside.append(f"{name} {kind} {edge} on {clock}: model {model[key]:.2f}, flat {flat[key]:.2f} ps")
    unmeasured = [name for name in sample if name not in compared]
    if unmeasured:
        failures.append(f"{len(unmeasured)} sampled ports without figures, {unmeasured[0]} first")

    print(f"{'interface':<10} {'ports':>5} {'figures':>7} {'optimism ps':>12}  {'at':<26} {'pessimism ps':>12}  at")
    for interface, _ in INTERFACES:
        if interface in rows:
            row = rows[interface]
            print(f"{interface:<10} {len(row['ports']):>5} {row['figures']:>7} {-row['low'][0]:>+12.2f}  "
                  f"{row['low'][1]:<26} {row['high'][0]:>+12.2f}  {row['high'][1]}")
    for line in outside:
        print(f"outside: {line}")
    print(f"model timing {model_time:.0f} s, flat timing {flat_time:.0f} s, "
          f"{time.time() - started:.0f} s in all")

    optimism = max((-row["low"][0] for row in rows.values()), default=0.0)
    pessimism = max((row["high"][0] for row in rows.values()), default=0.0)
    figure = (f"{sum(row['figures'] for row in rows.values())} figures of {len(sample)} ports, "
              f"optimism {optimism:+.2f} ps of {args.optimism:.0f}, pessimism {pessimism:+.2f} ps of {args.pessimism:.0f}")
    if outside:
        failures.append(f"{len(outside)} figure{'s' if len(outside) > 1 else ''} outside")
    if failures:
        finish(False, f"{figure}; {'; '.join(failures)}")
    finish(True, figure)


if __name__ == "__main__":
    main()
