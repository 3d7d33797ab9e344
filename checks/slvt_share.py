#!/usr/bin/env python3
# ----------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in the routed netlist
# ----------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import time

KEY = "slvt_share"
LIMIT = 0.28
INJECTED_SHARE = 0.30

CELL_PATTERN = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\()", re.M)
MASTER_PATTERN = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


def cells(text):
    """Every cell of the netlist body as (offset of its master name, master)."""
    header = text.find(";", text.find("module"))
    if header < 0:
        raise CannotRun("no module header")
    return [(match.start(2), match.group(2)) for match in CELL_PATTERN.finditer(text, header + 1)
            if match.group(2) not in KEYWORDS]


def inject(text, path):
    """Copy of the netlist with the first logic cells moved to SLVT, enough to
    pass the limit."""
    entries = [(offset, master) for offset, master in cells(text)
               if MASTER_PATTERN.match(master) and not PHYSICAL_ONLY.match(master)]
    wanted = math.ceil(INJECTED_SHARE * len(entries))
    pieces = []
    last = 0
    renamed = 0
    for offset, master in entries:
        if renamed == wanted:
            break
        base, vt = MASTER_PATTERN.match(master).groups()
        if vt == "SL":
            continue
        pieces += [text[last:offset], f"{base}_ASAP7_75t_SL"]
        last = offset + len(master)
        renamed += 1
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    print(f"injected: {renamed} logic cells renamed to SLVT in {path}")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in the routed netlist")
    parser.add_argument("work", nargs="?", default=f"build/checks/{KEY}")
    parser.add_argument("--netlist", default="build/otaru/views/otaru.v")
    parser.add_argument("--inject", choices=["slvt"])
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise CannotRun(f"missing {args.netlist}")
        with open(args.netlist) as handle:
            text = handle.read()
        if args.inject:
            os.makedirs(args.work, exist_ok=True)
            path = os.path.join(args.work, "otaru_slvt.v")
            inject(text, path)
            with open(path) as handle:
                text = handle.read()

        counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
        physical = 0
        macros = 0
        unknown = []
        for _, master in cells(text):
            match = MASTER_PATTERN.match(master)
            if match and PHYSICAL_ONLY.match(match.group(1)):
                physical += 1
            elif match:
                counts[match.group(2)] += 1
            elif master.startswith("fakeram"):
                macros += 1
            else:
                unknown.append(master)
        if unknown:
            raise CannotRun(f"{len(unknown)} cells of unknown kind, first {unknown[0]}")
        logic = sum(counts.values())
        if logic == 0:
            raise CannotRun(f"no logic cells in {args.netlist}")
    except (CannotRun, OSError) as error:
        finish(False, f"could not run, {error}", 2)

    print(f"{'Cells':<28}{'Count':>8}")
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"{'logic ' + name:<28}{counts[vt]:>8}")
    print(f"{'fillers, decaps, taps':<28}{physical:>8}  (not counted)")
    print(f"{'macros':<28}{macros:>8}  (not counted)")
    print(f"time: {time.time() - started:.1f} s")
    share = counts["SL"] / logic
    finish(share <= LIMIT, f"SLVT {share:.1%} of {logic} logic cells ({counts['SL']} cells; at most {LIMIT:.0%})")


if __name__ == "__main__":
    main()
