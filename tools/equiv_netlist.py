#!/usr/bin/env python3
# ----------------------------------------------------------------
# equiv_netlist.py  Netlist copy for the equivalence check
# ----------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_port(text, top, port):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top}")

    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"module {top} has no port {port}")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # The net stays, as a wire, for the buffer that drives it
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        fail(f"no output declaration of {port}")
    return text


def swap_gate(text, prefix):
    # First two-input AND under the prefix, in file order
    cell = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_[LRS]+)\s+(\\?" + re.escape(prefix) + r"\S*)", re.M)
    match = cell.search(text)
    if not match:
        fail(f"no AND2 cell named {prefix}*")
    name = match.group(3)
    text = text[:match.start()] + f"{match.group(1)}OR2{match.group(2)} {name}" + text[match.end():]
    print(f"equiv_netlist: {name} changed from AND2{match.group(2)} to OR2{match.group(2)}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap-and", metavar="PREFIX", default="")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    if args.swap_and:
        text = swap_gate(text, args.swap_and)

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
