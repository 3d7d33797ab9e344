#!/usr/bin/env python3
# ----------------------------------------------------------------
# reset_x.py  Four-state reset check of the control outputs
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

KEY = "reset_x"
TIME_LIMIT_S = 300
CHECK_CYCLES = 400

# Bad inputs: a register of a control output loses its reset line
INJECTIONS = {
    "write-valid": ("axi_master.sv", r"^\s*write_valid\s*<=\s*1'b0;\n"),
    "queue-count": ("page_egress.sv", r"^\s*queue_count\s*<=\s*'0;\n"),
}


class CannotRun(Exception):
    pass


def finish(passed, figure, code=None):
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(code if code is not None else (0 if passed else 1))


def simulator_command():
    """The four-state simulator's command, from the environment or tools/tools.mk."""
    command = os.environ.get("FOUR_STATE_SIM", "").strip()
    if not command and os.path.exists("tools/tools.mk"):
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                                 "-f", "-", "four-state-sim"],
                                input="four-state-sim:\n\t@echo '$(FOUR_STATE_SIM)'\n",
                                capture_output=True, text=True)
        command = result.stdout.strip() if result.returncode == 0 else ""
    if not command:
        raise CannotRun("no four-state simulator command (FOUR_STATE_SIM in the environment or tools/tools.mk)")
    return command.split()


def rtl_files(work, injection):
    files = sorted(glob.glob("rtl/*.sv"))
    if "rtl/otaru_pkg.sv" not in files:
        raise CannotRun("missing rtl/otaru_pkg.sv")
    files.remove("rtl/otaru_pkg.sv")
    files.insert(0, "rtl/otaru_pkg.sv")
    if not injection:
        return [os.path.abspath(path) for path in files]

    # Broken copy of the RTL in the work folder
    name, pattern = INJECTIONS[injection]
    copy_dir = os.path.join(work, "rtl")
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    for path in files:
        shutil.copy(path, copy_dir)
    target = os.path.join(copy_dir, name)
    with open(target) as handle:
        text = handle.read()
    text, count = re.subn(pattern, "", text, count=1, flags=re.M)
    if count != 1:
        raise CannotRun(f"reset line for {injection} not found in {name}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"injected: reset of {injection.replace('-', '_')} removed from a copy of rtl/{name}")
    return [os.path.abspath(os.path.join(copy_dir, os.path.basename(path))) for path in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("work", nargs="?", default=f"build/checks/{KEY}")
    parser.add_argument("--inject", choices=sorted(INJECTIONS))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    files = rtl_files(args.work, args.inject)
    files += [os.path.abspath(path) for path in sorted(glob.glob("tb/macros/*.sv"))]
    files += [os.path.abspath(path) for path in sorted(glob.glob("tb/cells/*.sv"))]
    files += [os.path.abspath("checks/reset_x_gate.sv"), os.path.abspath("checks/reset_x_tb.sv")]
    for path in files:
        if not os.path.exists(path):
            raise CannotRun(f"missing {path}")
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    command = simulator_command() + ["-f", "files.f", "--top", "reset_x_tb", "--seed", str(args.seed),
                                     f"+check_cycles={CHECK_CYCLES}"]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as sim_log:
        try:
            result = subprocess.run(command, cwd=args.work, stdout=sim_log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"simulation passed its {TIME_LIMIT_S} s limit")
    if result.returncode != 0:
        raise CannotRun(f"simulation failed with exit {result.returncode}, see {log_path}")

    # Results
    ports = []
    gates = None
    ended = False
    reset_end = None
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "PORT" and len(fields) == 5:
                ports.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif fields[0] == "GATES":
                gates = dict(field.split("=") for field in fields[1:])
            elif fields[0] == "RESET":
                reset_end = dict(field.split("=") for field in fields[1:])
            elif fields[0] == "START":
                print(line.strip())
            elif fields[0] == "END":
                ended = True
    if not ended or gates is None or reset_end is None or not ports:
        raise CannotRun(f"incomplete simulation log {log_path}")

    total = int(gates["total"])
    unknown = int(gates["unknown_at_start"])
    print(f"clock gates {total}, unknown at start {unknown}")
    print(f"reset ends at {int(reset_end['core_end_ps'])} ps (clk_core), "
          f"{int(reset_end['fab_end_ps'])} ps (clk_fab)")
    print(f"{'clock':<9} {'port':<12} {'samples':>7} {'unknown':>7}")
    misses = 0
    for clock, name, samples, count in ports:
        print(f"{clock:<9} {name:<12} {samples:>7} {count:>7}")
        if samples < CHECK_CYCLES:
            raise CannotRun(f"{name} sampled only {samples} times")
        misses += count
    if total == 0 or unknown != total:
        raise CannotRun(f"only {unknown} of {total} clock gates started unknown")

    bad_ports = sum(1 for port in ports if port[3])
    figure = (f"{len(ports)} control ports, {CHECK_CYCLES} cycles after reset, "
              f"{total} gates from X, {misses} unknown samples")
    if bad_ports:
        finish(False, figure + f" on {bad_ports} ports")
    finish(True, figure)


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"cannot run: {error}")
        finish(False, "could not run", 2)
    except Exception as error:
        print(f"crash: {error!r}")
        finish(False, "could not run", 2)
