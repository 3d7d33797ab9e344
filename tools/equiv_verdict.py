#!/usr/bin/env python3
# ----------------------------------------------------------------
# equiv_verdict.py  One-line result of a chain of equivalence runs
# ----------------------------------------------------------------

import argparse
import json
import re
import sys


def read_link(status, path):
    """Figures of one run, or the reason why it proves nothing."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        seconds = report["resources"]["wall_s"]
        registers = report["designs"][0]["free_variables"]["sequential_outputs"]
        points = report["comparison"]["compare_points_compared"]
        assumes = list(report.get("assumes") or [])
        reason = report.get("why") or "; ".join(item["detail"] for item in report.get("reasons") or [])
        exit_code = report.get("exit_code")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        return None, f"exit {status}, no readable report ({error.__class__.__name__}: {error})"

    boxes = 0
    for assumption in assumes:
        found = re.fullmatch(r"boxes, compared at their pins alone: (\d+)", assumption)
        if found:
            boxes = int(found.group(1))

    # A pass needs the exit status and the report to agree
    if status != 0 or exit_code != 0 or verdict != "EQUIVALENT":
        return None, f"exit {status}, {verdict}: {reason or 'no reason given'}, {seconds:.0f} s"
    if registers <= 0 or points <= 0:
        return None, f"{verdict} with {registers} registers and {points} points compared"
    if boxes <= 0:
        return None, f"{verdict} with no macro compared at its pins"

    figures = {"registers": registers, "points": points, "seconds": seconds,
               "boxes": boxes, "assumes": assumes}
    return figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--link", nargs=3, action="append", required=True,
                        metavar=("NAME", "EXIT", "REPORT"),
                        help="one run of the chain, its exit status and its report")
    parser.add_argument("--name", default="netlist")
    args = parser.parse_args()

    failures = []
    summary = []
    assumed = []
    for name, status, path in args.link:
        try:
            status = int(status)
        except ValueError:
            status = -1
        figures, reason = read_link(status, path)
        if figures is None:
            print(f"equiv: {name}: not proved, {reason}")
            failures.append(f"{name}: {reason}")
            continue
        print(f"equiv: {name}: EQUIVALENT, {figures['registers']} registers, "
              f"{figures['points']} compare points, {figures['boxes']} macros at their pins, "
              f"{figures['seconds']:.0f} s")
        summary.append(f"{name}: {figures['registers']} registers, {figures['seconds']:.0f} s")
        assumed += [item for item in figures["assumes"] if item not in assumed]

    if failures:
        print(f"equiv: FAIL {args.name} not proved equal to the RTL ({'; '.join(failures)})")
        sys.exit(1)

    for assumption in assumed:
        print(f"equiv: assumed {assumption}")
    print(f"equiv: PASS {args.name} equal to the RTL ({'; '.join(summary)})")


if __name__ == "__main__":
    main()
