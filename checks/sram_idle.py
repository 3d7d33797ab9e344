#!/usr/bin/env python3
# ----------------------------------------------------------------
# sram_idle.py  SRAM enables in idle and without an access
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

KEY = "sram_idle"
TIME_LIMIT_S = 600
MIN_IDLE_CYCLES = 3900
PERIOD_NS = "0.952"
ACCESS_TESTS = ["workload", "heap"]

# Bad inputs: one macro enable held high in a copy of the RTL
INJECTIONS = {
    "frame-enable": ("frame_pool.sv", "assign low_ce  = write_low | read_low;",
                     "assign low_ce  = write_low | read_low | (frame == 1);"),
}

LINE = re.compile(r"^SRAM (\S+) enables=(\d+) window=(\d+) writes=(\d+) reads=(\d+) unknown=(\d+) "
                  r"unwritten=(\d+) repeats=(\d+)$")
WINDOW = re.compile(r"^WINDOW reset_end=(-?\d+) last_transfer=(\d+) end=(\d+)$")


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
    name, old, new = INJECTIONS[injection]
    copy_dir = os.path.join(work, "rtl")
    shutil.rmtree(copy_dir, ignore_errors=True)
    os.makedirs(copy_dir)
    for path in files:
        shutil.copy(path, copy_dir)
    target = os.path.join(copy_dir, name)
    with open(target) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise CannotRun(f"enable line for {injection} not found in {name}")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"injected: {new.strip()} in a copy of rtl/{name}")
    return [os.path.abspath(os.path.join(copy_dir, os.path.basename(path))) for path in files]


def run_test(work, test, seed):
    """Runs one bench test and returns its window and per-macro counts."""
    log_path = os.path.join(work, f"{test}.log")
    command = simulator_command() + ["-f", "files.f", "--top", "sram_idle_top", "--seed", str(seed),
                                     f"+test={test}", f"+seed={seed}", f"+period_ns={PERIOD_NS}"]
    started = time.time()
    with open(log_path, "w") as sim_log:
        try:
            result = subprocess.run(command, cwd=work, stdout=sim_log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{test} run passed its {TIME_LIMIT_S} s limit")
    macros = {}
    window = None
    bench_passed = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_passed = True
            found = LINE.match(line)
            if found:
                path = found.group(1).replace("sram_idle_top.u_tb.dut.", "")
                path = path.replace(".u_macro.u_sram_idle_probe", "")
                macros[path] = [int(value) for value in found.groups()[1:]]
            found = WINDOW.match(line)
            if found:
                window = [int(value) for value in found.groups()]
    if not macros or window is None:
        raise CannotRun(f"{test} run left no counts (exit {result.returncode}), see {log_path}")
    print(f"{test}: {len(macros)} macros, exit {result.returncode}, "
          f"bench {'passed' if bench_passed else 'FAILED'}, {time.time() - started:.1f} s")
    return macros, window, bench_passed and result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in idle and without an access")
    parser.add_argument("work", nargs="?", default=f"build/checks/{KEY}")
    parser.add_argument("--inject", choices=sorted(INJECTIONS))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    files = rtl_files(args.work, args.inject)
    files += [os.path.abspath(path) for path in sorted(glob.glob("tb/macros/*.sv"))]
    files += [os.path.abspath(path) for path in sorted(glob.glob("tb/cells/*.sv"))]
    if not os.path.exists("tb/bench.f"):
        raise CannotRun("missing tb/bench.f")
    with open("tb/bench.f") as handle:
        files += [os.path.abspath(line.strip()) for line in handle
                  if line.strip() and not line.startswith("//")]
    files += [os.path.abspath("checks/sram_idle_probe.sv"), os.path.abspath("checks/sram_idle_top.sv")]
    for path in files:
        if not os.path.exists(path):
            raise CannotRun(f"missing {path}")
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Idle: no enable from the last port transfer to the end of the run
    idle, window, idle_ran = run_test(args.work, "idle", args.seed)
    reset_end, last_transfer, end = window
    idle_cycles = end - last_transfer
    print(f"idle window: clk_core cycles {last_transfer + 1} to {end} ({idle_cycles} cycles), "
          f"core reset ended at cycle {reset_end}")
    print(f"{'macro':<40} {'after reset':>11} {'in window':>9}")
    idle_misses = 0
    for path, counts in idle.items():
        print(f"{path:<40} {counts[0]:>11} {counts[1]:>9}")
        idle_misses += counts[1]

    # Workload and heap runs: every enabled cycle a write or a read of stored
    # data. The heap run is added because the workload never reaches heap
    # levels 6 and 7.
    totals = {}
    runs_passed = idle_ran
    for test in ACCESS_TESTS:
        counts_by_macro, _, test_ran = run_test(args.work, test, args.seed)
        runs_passed = runs_passed and test_ran
        for path, counts in counts_by_macro.items():
            totals[path] = [sum(pair) for pair in zip(totals.get(path, [0] * 7), counts)]
    print(f"{' + '.join(ACCESS_TESTS)}:")
    print(f"{'macro':<40} {'enables':>7} {'writes':>7} {'reads':>7} {'unknown':>7} {'unwritten':>9} {'repeats':>7}")
    access_misses = 0
    enables = 0
    unused = 0
    for path, counts in totals.items():
        total, _, writes, reads, unknown, unwritten, repeats = counts
        print(f"{path:<40} {total:>7} {writes:>7} {reads:>7} {unknown:>7} {unwritten:>9} {repeats:>7}")
        enables += total
        unused += total == 0
        access_misses += unknown + unwritten + repeats
        if writes + reads + unknown != total:
            raise CannotRun(f"counts of {path} do not add up")
    if unused:
        print(f"{unused} macros never enabled in {' and '.join(ACCESS_TESTS)}")

    figure = (f"{len(idle)} macros, {idle_misses} enabled cycles in {idle_cycles} idle cycles, "
              f"{access_misses} of {enables:,} enables without an access")
    if idle_misses or access_misses:
        finish(False, figure)
    if not runs_passed:
        raise CannotRun("a bench run failed or exited with an error, so its counts are not trusted")
    if idle_cycles < MIN_IDLE_CYCLES:
        raise CannotRun(f"idle window of {idle_cycles} cycles is shorter than {MIN_IDLE_CYCLES}")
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
