#!/usr/bin/env python3
# ----------------------------------------------------------------
# route_gate.py  Routed slack and router markers against pending
# ----------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

KEY = "route_gate"


def finish(passed, figure, status=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(status if status is not None else (0 if passed else 1))


def listed(pending, item):
    """Whether a pending row's key, with its wildcards, names the item"""
    return any(fnmatch.fnmatchcase(item, key) for key in pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", default="build/otaru/eco/eco_slack.rpt")
    parser.add_argument("--drc", default="build/otaru/eco/eco_drc.rpt")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.slack) as handle:
            text = handle.read()
        setup = float(re.search(r"^worst slack max (-?[\d.]+)$", text, re.M).group(1))
        hold = float(re.search(r"^worst slack min (-?[\d.]+)$", text, re.M).group(1))
        with open(args.drc) as handle:
            markers = len(re.findall(r"^\s*violation type", handle.read(), re.M))
        with open(args.pending) as handle:
            pending = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, AttributeError, ValueError) as error:
        finish(False, f"could not run, {error}", 2)

    misses = []
    if setup < 0 and not listed(pending, "otaru:slack:setup/func/SS"):
        misses.append(f"setup {setup:+.1f} ps")
    if hold < 0 and not listed(pending, "otaru:slack:hold/func/FF"):
        misses.append(f"hold {hold:+.1f} ps")
    if markers and not listed(pending, "otaru:routing:rules/any"):
        misses.append(f"{markers} router markers")
    figure = f"setup {setup:+.1f} ps, hold {hold:+.1f} ps, {markers} router markers"
    if misses:
        finish(False, f"{figure}; not pending: {', '.join(misses)}")
    finish(True, figure)


if __name__ == "__main__":
    main()
