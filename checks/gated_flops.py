#!/usr/bin/env python3
# ----------------------------------------------------------------
# gated_flops.py  Share of flops behind clock gates
# ----------------------------------------------------------------

import argparse
import os
import re
import sys
import time
from collections import Counter

KEY = "gated_flops"
LIMIT = 0.92
BYPASS_SHARE = 0.15
CLOCK_PORTS = ("clk_core", "clk_fab")

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s,]+)?\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}

FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


def bare(net):
    return net.strip().lstrip("\\")


def parse(text):
    header = text.find(";", text.find("module"))
    if header < 0:
        raise CannotRun("no module header")
    cells = {}
    drivers = {}
    for match in STATEMENT.finditer(text, header + 1):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip()
                if pin in OUTPUT_PINS:
                    drivers[bare(net)] = name
        cells[name] = (master, pins, match.start(), match.end())
    if not cells:
        raise CannotRun("no cells found")
    return cells, drivers


def trace_clock(net, cells, drivers):
    """Walks back from a clock pin's net to a clock port. Gives the port (or
    the cell where the walk stopped) and the number of clock gates passed."""
    gates = 0
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen:
            return f"loop at {net}", gates
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}", gates
        master, pins, _, _ = cells[driver]
        if CLOCK_GATE.match(master):
            gates += 1
            net = pins.get("CLK")
        elif PASS_THROUGH.match(master):
            net = pins.get("A")
        else:
            return f"{master} {driver}", gates
        if net is None:
            return f"unconnected input of {driver}", gates
        net = bare(net)
    return net, gates


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def bypass(text, cells, drivers, path):
    """Copy of the netlist in which every clock gate of the largest units is
    replaced by a buffer from its clock to its gated clock, enough units to
    take BYPASS_SHARE of the flops off their gates."""
    flops = Counter(unit_of(name) for name, (master, _, _, _) in cells.items() if FLOP.match(master))
    total = sum(flops.values())
    chosen = set()
    moved = 0
    for unit, count in flops.most_common():
        if moved >= BYPASS_SHARE * total:
            break
        chosen.add(unit)
        moved += count
    pieces = []
    last = 0
    replaced = 0
    for name, (master, pins, start, end) in sorted(cells.items(), key=lambda item: item[1][2]):
        if not CLOCK_GATE.match(master) or unit_of(name) not in chosen:
            continue
        size = max(2, int(re.search(r"ICGx(\d+)", master).group(1)))
        pieces += [text[last:start],
                   f"\n BUFx{size}_ASAP7_75t_R \\{name}  (.A({pins['CLK']} ), .Y({pins['GCLK']} ));"]
        last = end
        replaced += 1
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    print(f"injected: {replaced} clock gates of {', '.join(sorted(chosen))} bypassed by buffers in {path}")


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("work", nargs="?", default=f"build/checks/{KEY}")
    parser.add_argument("--netlist", default="build/otaru/views/otaru.v")
    parser.add_argument("--inject", choices=["bypass"])
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"missing {args.netlist}")
        os.makedirs(args.work, exist_ok=True)
        with open(args.netlist) as handle:
            text = handle.read()
        cells, drivers = parse(text)
        if args.inject:
            path = os.path.join(args.work, "otaru_bypass.v")
            bypass(text, cells, drivers, path)
            with open(path) as handle:
                text = handle.read()
            cells, drivers = parse(text)

        results = {"flop": Counter(), "latch": Counter()}
        ungated = []
        stopped = []
        for name, (master, pins, _, _) in cells.items():
            kind = "flop" if FLOP.match(master) else "latch" if LATCH.match(master) else None
            if kind is None:
                continue
            if "CLK" not in pins:
                raise CannotRun(f"{master} {name} has no clock pin")
            end, gates = trace_clock(bare(pins["CLK"]), cells, drivers)
            if end not in CLOCK_PORTS:
                stopped.append((name, end))
                results[kind]["unreached"] += 1
                continue
            results[kind]["gated" if gates else "ungated"] += 1
            if not gates:
                ungated.append((unit_of(name), name, master, end))
        flops = sum(results["flop"].values())
        if flops == 0:
            raise CannotRun(f"no flops in {args.netlist}")
    except (CannotRun, OSError) as error:
        finish(False, f"could not run, {error}", 2)

    # Report of the ungated flops by unit
    path = os.path.join(args.work, "ungated.rpt")
    by_unit = Counter(unit for unit, _, _, _ in ungated)
    with open(path, "w") as handle:
        handle.write(f"Ungated flops and latches of {args.netlist}, by unit\n\n")
        handle.write(f"{'Unit':<40}{'Count':>8}\n")
        for unit, count in sorted(by_unit.items()):
            handle.write(f"{unit:<40}{count:>8}\n")
        handle.write(f"\n{'Instance':<72}{'Cell':<24}Clock\n")
        for unit, name, master, port in sorted(ungated):
            handle.write(f"{name:<72}{master:<24}{port}\n")
        if stopped:
            handle.write(f"\nClock pins that reach no clock port\n\n")
            for name, end in sorted(stopped):
                handle.write(f"{name:<72}{end}\n")

    print(f"{'Kind':<8}{'Gated':>8}{'Ungated':>9}{'No port':>9}")
    for kind in ("flop", "latch"):
        counts = results[kind]
        print(f"{kind:<8}{counts['gated']:>8}{counts['ungated']:>9}{counts['unreached']:>9}")
    for unit, count in by_unit.most_common(8):
        print(f"ungated in {unit}: {count}")
    print(f"report: {path}")
    print(f"time: {time.time() - started:.1f} s")

    share = results["flop"]["gated"] / flops
    figure = (f"{share:.1%} of {flops} flops behind clock gates ({results['flop']['ungated']} ungated, "
              f"{results['flop']['unreached']} reach no clock port; latches {results['latch']['gated']} "
              f"of {sum(results['latch'].values())}; at least {LIMIT:.0%})")
    finish(share >= LIMIT, figure)


if __name__ == "__main__":
    main()
