#!/usr/bin/env python3
# ----------------------------------------------------------------
# power.py  Idle and partial-load power against full load
# ----------------------------------------------------------------

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor

KEYS = ("idle_power", "partial_power")
LIMITS = {"idle": 0.15, "partial": 0.40}
TIME_LIMIT_S = 900
CORE_PERIOD_NS = 0.952
FAB_PERIOD_NS = 1.428

# Runs of the top-level testbench, with the settle time before each window
# (cycles, or put beats for partial) and the window's length in core cycles
RUNS = {
    "idle":     {"settle": 1000, "window": 2500},
    "partial":  {"settle": 1000, "window": 8000},
    "workload": {"settle": 0,    "window": 8000},
}

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LIB_DIR = f"{PLATFORM}/lib/NLDM"
MODEL_DIR = f"{PLATFORM}/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
LIB_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
              "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
              "SEQ_{vt}_TT_nldm_220123.lib"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

INJECTIONS = ("idle-toggle", "partial-toggle")

# SRAM power at one access per core cycle (mW)
SRAM_ACCESS_MW = {
    "fakeram7_256x256": 6.0,
    "fakeram_256x64":   2.0,
    "fakeram7_2048x39": 4.0,
    "fakeram_32x46":    0.5,
    "fakeram7_64x28":   0.5,
}

CELL_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
MASTER_PATTERN = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


def report(results):
    failed = False
    for key, passed, figure in results:
        print(f"{key}: {'PASS' if passed else 'FAIL'} {figure}")
        failed |= not passed
    sys.exit(1 if failed else 0)


def cannot_run(reason):
    for key in KEYS:
        print(f"{key}: FAIL could not run, {reason}")
    sys.exit(2)


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")
    if result.returncode != 0:
        raise CannotRun(f"{os.path.basename(command[0])} exited {result.returncode} (log {log})")


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    return path


# ================================================================
# Cell models
# ================================================================

# Behavioural models of the sequential cells, because the kit's models use
# UDP tables and specify-block delayed signals that Verilator does not take
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""",
}


def netlist_masters(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = text.find(";", text.find("module"))
    if header < 0:
        raise CannotRun(f"no module header in {netlist}")
    masters = {}
    for match in CELL_PATTERN.finditer(text, header + 1):
        master = match.group(1)
        if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        masters[master] = masters.get(master, 0) + 1
    if not masters:
        raise CannotRun(f"no cells found in {netlist}")
    return text, masters


def kit_modules():
    modules = {}
    for name in MODEL_FILES:
        with open(need(os.path.join(MODEL_DIR, name))) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.M | re.S)
            modules[match.group(1)] = body
    return modules


def write_cell_models(masters, path):
    kit = kit_modules()
    lines = ["/*verilator tracing_off*/\n"]
    for master in sorted(masters):
        if master.startswith("fakeram"):
            continue
        match = MASTER_PATTERN.match(master)
        if not match:
            raise CannotRun(f"no model for cell {master}")
        base = match.group(1)
        if PHYSICAL_ONLY.match(base):
            lines.append(f"module {master};\nendmodule\n")
            continue
        family = next((key for key in sorted(SEQUENTIAL_MODELS, key=len, reverse=True)
                       if base.startswith(key)), None)
        if family:
            lines.append(SEQUENTIAL_MODELS[family].format(name=master))
        elif base in kit and "altos_" not in kit[base]:
            lines.append(kit[base].replace(f"{base}_ASAP7_75t_R", master, 1))
        else:
            raise CannotRun(f"no combinational model for cell {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ================================================================
# Gate-level simulation
# ================================================================

def bench_files():
    files = []
    with open(need("tb/bench.f")) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                files.append(need(line))
    return files


def build_simulation(work, netlist, threads):
    _, masters = netlist_masters(netlist)
    cells = os.path.join(work, "cells.v")
    write_cell_models(masters, cells)
    macros = sorted(glob.glob("tb/macros/*.sv"))
    if not macros:
        raise CannotRun("no macro models in tb/macros")
    sources = [cells] + macros + [netlist] + bench_files() + [need("checks/power_top.sv")]

    # Rebuild only when a source changed
    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "sim.sha256")
    binary = os.path.join(work, "sim")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("simulation: reusing the build in", work)
        return binary

    started = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "--trace-saif", "--trace-underscore", "--trace-depth", "3",
               "--top-module", "power_top", "-Mdir", os.path.join(work, "obj"), "-o", "../sim"]
    # The model runs for under a minute, so its C++ is compiled unoptimized,
    # which cuts the build several-fold
    command += ["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    command += [os.path.abspath(path) for path in sources]
    run(command, os.path.join(work, "build.log"), TIME_LIMIT_S)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    print(f"simulation: built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, work, test):
    settings = RUNS[test]
    saif = os.path.join(work, f"{test}.raw.saif")
    log = os.path.join(work, f"{test}.log")
    if os.path.exists(saif):
        os.remove(saif)
    run([os.path.abspath(binary), f"+test={test}", f"+period_ns={CORE_PERIOD_NS}", "+seed=1",
         f"+saif={os.path.abspath(saif)}", f"+window={settings['window']}",
         f"+settle={settings['settle']}", "+verilator+rand+reset+2", "+verilator+seed+1"],
        log, TIME_LIMIT_S)
    text = open(log).read()
    opened = re.search(r"^WINDOW open cycle (\d+) time ([\d.]+)", text, re.M)
    closed = re.search(r"^WINDOW close cycle (\d+) time ([\d.]+) cycles (\d+) failures (\d+) "
                       r"put (\d+) vic (\d+) page (\d+)", text, re.M)
    if not opened or not closed:
        raise CannotRun(f"{test} run ended without a complete window (log {log})")
    if int(closed.group(4)):
        raise CannotRun(f"{test} run of the routed netlist failed {closed.group(4)} bench checks (log {log})")
    if not os.path.exists(saif):
        raise CannotRun(f"{test} run wrote no activity file")
    return {"open": float(opened.group(2)), "close": float(closed.group(2)),
            "first": int(opened.group(1)), "cycles": int(closed.group(3)), "saif": saif,
            "beats": {port: int(closed.group(index)) for port, index in (("put", 5), ("vic", 6), ("page", 7))},
            "loads": load_shares(text, log)}


SHARE_LINE = re.compile(r"^power_top: window (\d+) cycles, (.+)$", re.M)
SHARE_ITEM = re.compile(r"^([a-z_]+) ([\d.]+)(?: \([^()]*\))?$")


def load_shares(text, log):
    """Shares of window cycles by load from the wrapper's share line, or
    None where the wrapper prints none"""
    match = SHARE_LINE.search(text)
    if not match:
        return None
    shares = {}
    for item in match.group(2).split(","):
        parsed = SHARE_ITEM.match(item.strip())
        if not parsed:
            raise CannotRun(f"unparsed share line in {log}: {match.group(0)}")
        shares[parsed.group(1)] = float(parsed.group(2))
    return {"cycles": int(match.group(1)), "shares": shares}


# ================================================================
# Activity files
# ================================================================

SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s,]+)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


def bare(name):
    return name.strip().lstrip("\\")


def connections(netlist_text):
    """Pins of every cell as {instance: [(pin, net)]}. Bus concatenations on
    macro pins are left out, since the macros' power is not counted."""
    header = netlist_text.find(";", netlist_text.find("module"))
    cells = {}
    for match in STATEMENT.finditer(netlist_text, header + 1):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        cells[bare(name)] = (master, [(pin, bare(net)) for pin, net in PIN.findall(body)])
    return cells


def flop_outputs(cells):
    return {net for master, pins in cells.values() if re.match(r"^(SDF|DFF)", master)
            for pin, net in pins if pin == "QN"}


def read_window(run_info):
    """Net activity of the block from the tracer's file, cut to the window.
    The tracer counts from time zero and counts a net that is high when the
    window opens as one toggle, so a net high all through is set to none."""
    duration = round((run_info["close"] - run_info["open"]) * 1000)
    nets = {}
    state = "search"
    with open(run_info["saif"]) as source:
        for line in source:
            text = line.strip()
            if state == "search":
                if text == "(TIMESCALE 1ps)":
                    state = "scope"
            elif state == "scope":
                if text == "(INSTANCE dut":
                    state = "net"
            elif state == "net":
                if text != "(NET":
                    raise CannotRun(f"no net list under the block's scope in {run_info['saif']}")
                state = "nets"
            elif text == ")":
                break
            else:
                match = SAIF_NET.match(line)
                if not match:
                    raise CannotRun(f"unparsed activity line: {text[:80]}")
                high = min(int(match.group(2)), duration)
                count = 0 if high == duration else int(match.group(3))
                nets[match.group(1).replace("\\", "")] = [high, count]
    if not nets:
        raise CannotRun(f"no block nets in {run_info['saif']} (timescale 1 ps expected)")
    return duration, nets


def write_saif(path, duration, nets, cells):
    """Activity of every cell pin, from its net, in the form the timer reads:
    it annotates pins of instances and not nets."""
    pins = 0
    missing = set()
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE 1ps)\n(DURATION {duration})\n"
                     "(INSTANCE power_top\n (INSTANCE bench\n  (INSTANCE dut\n   (NET\n")
        for name, (high, count) in nets.items():
            handle.write(f"    ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))\n")
        handle.write("   )\n")
        for name, (master, connected) in cells.items():
            entries = []
            for pin, net in connected:
                if net not in nets:
                    missing.add(net)
                    continue
                high, count = nets[net]
                entries.append(f"     ({pin} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))\n")
            if entries:
                handle.write(f"   (INSTANCE {name}\n    (NET\n{''.join(entries)}    )\n   )\n")
                pins += len(entries)
        handle.write("  )\n )\n)\n)\n")
    return pins, missing


# ================================================================
# SRAM accesses
# ================================================================

CONSTANT = re.compile(r"^1'b([01])$")


def pin_activity(nets, net, duration, instance, pin):
    constant = CONSTANT.match(net)
    if constant:
        return (duration if constant.group(1) == "1" else 0), 0
    if net not in nets:
        raise CannotRun(f"no activity for {instance}/{pin} (net {net})")
    return nets[net]


def sram_accesses(cells, nets, duration):
    """Accesses of every macro in the window. An access is a core cycle with
    ce_in high, so the count is the enable's high time in core periods,
    bounded by the rising edges on the macro's clock pin."""
    period = CORE_PERIOD_NS * 1000
    macros = {}
    for name, (master, pins) in cells.items():
        if not master.startswith("fakeram"):
            continue
        if master not in SRAM_ACCESS_MW:
            raise CannotRun(f"no per-access power for macro {master} ({name})")
        connected = dict(pins)
        for pin in ("ce_in", "clk"):
            if pin not in connected:
                raise CannotRun(f"no {pin} connection on macro {name}")
        enable_high, _ = pin_activity(nets, connected["ce_in"], duration, name, "ce_in")
        _, clock_toggles = pin_activity(nets, connected["clk"], duration, name, "clk")
        accesses = min(round(enable_high / period), (clock_toggles + 1) // 2)
        rate = accesses * period / duration
        macros[name] = {"master": master, "accesses": accesses, "rate": rate,
                        "estimate": SRAM_ACCESS_MW[master] * rate / 1e3}
    if not macros:
        raise CannotRun("no SRAM macro in the netlist")
    return macros


# ================================================================
# Power
# ================================================================

GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)"
                        r"\s+([-\d.eE+]+)\s+([-\d.eE+]+)")
COLUMNS = ("internal", "switching", "leakage", "total")


def libraries(masters):
    vts = sorted({MASTER_PATTERN.match(name).group(2) for name in masters if MASTER_PATTERN.match(name)})
    libs = [need(f"{LIB_DIR}/asap7sc7p5t_{group.format(vt=VT_NAMES[vt])}") for vt in vts for group in LIB_GROUPS]
    macros = sorted({name for name in masters if name.startswith("fakeram")})
    libs += [need(f"{LIB_DIR}/{name}.lib") for name in macros]
    return libs


def report_power(work, netlist, spef, masters, test):
    log = os.path.join(work, f"{test}.power.log")
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries(masters)),
                       POWER_NETLIST=os.path.abspath(netlist), POWER_SPEF=os.path.abspath(spef),
                       POWER_SAIF=os.path.abspath(os.path.join(work, f"{test}.saif")),
                       POWER_CORE_PERIOD=str(CORE_PERIOD_NS * 1000), POWER_FAB_PERIOD=str(FAB_PERIOD_NS * 1000))
    run(["sta", "-no_init", "-no_splash", "-exit", need("checks/power.tcl")], log, TIME_LIMIT_S, env=environment)
    text = open(log).read()
    section = re.search(r"^POWER begin$(.*?)^POWER end$", text, re.M | re.S)
    if not section:
        raise CannotRun(f"no power report in {log}")
    groups = {}
    for line in section.group(1).splitlines():
        match = GROUP_LINE.match(line.strip())
        if match:
            groups[match.group(1)] = dict(zip(COLUMNS, map(float, match.group(2, 3, 4, 5))))
    if "Total" not in groups or "Macro" not in groups:
        raise CannotRun(f"power report without a total or macro line in {log}")
    split = {column: groups["Total"][column] - groups["Macro"][column] for column in COLUMNS}
    macros = macro_power(text, log, groups["Macro"]["total"])
    annotated = re.search(r"^saif\s+(\d+)\s*$", section.group(1), re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", section.group(1), re.M)
    if not annotated or not unannotated:
        raise CannotRun(f"no activity annotation counts in {log}")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    unmatched = len(set(re.findall(r"^Warning \d+: .*\.spef line \d+, net (\S+) not found", text, re.M)))
    return {"cells": split["total"], "split": split, "macros": groups["Macro"]["total"],
            "macro_power": macros, "total": groups["Total"]["total"], "annotated": share, "unmatched": unmatched}


def macro_power(text, log, group_total):
    """Liberty power of each macro from the timer's instance report, which
    must add up to its macro group"""
    section = re.search(r"^MACROS begin$(.*?)^MACROS end$", text, re.M | re.S)
    if not section:
        raise CannotRun(f"no macro power report in {log}")
    # The timer escapes the brackets of instance names, which JSON does not
    # allow, and the names hold no other backslash
    try:
        entries = json.loads(section.group(1).replace("\\", ""))
        macros = {entry["name"]: entry for entry in entries}
        summed = sum(entry["total"] for entry in entries)
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"unparsed macro power report in {log} ({error})")
    if not macros or abs(summed - group_total) > 1e-6 + 1e-3 * abs(group_total):
        raise CannotRun(f"macro power of {len(macros)} macros, {summed:.6e} W, is not the macro group's "
                        f"{group_total:.6e} W in {log}")
    return macros


# ================================================================
# Power table
# ================================================================

LABELS = {"idle": "idle", "partial": "partial", "workload": "full load"}


def sram_by_master(macros, power):
    masters = {}
    for name, access in macros.items():
        if name not in power["macro_power"]:
            raise CannotRun(f"no Liberty power for macro {name}")
        entry = masters.setdefault(access["master"], {"count": 0, "rate": 0.0, "estimate": 0.0, "liberty": 0.0})
        entry["count"] += 1
        entry["rate"] += access["rate"]
        entry["estimate"] += access["estimate"]
        entry["liberty"] += power["macro_power"][name]["total"]
    for entry in masters.values():
        entry["rate"] /= entry["count"]
    return masters


def table_rows(runs, power, accesses):
    rows = {}
    for test in RUNS:
        split = power[test]["split"]
        sram = sram_by_master(accesses[test], power[test])
        rows[test] = {
            "cycles": runs[test]["cycles"],
            "internal": split["internal"] * 1e3,
            "switching": split["switching"] * 1e3,
            "leakage": split["leakage"] * 1e3,
            "cells": split["total"] * 1e3,
            "sram": sum(entry["estimate"] for entry in sram.values()) * 1e3,
            "sram_liberty": sum(entry["liberty"] for entry in sram.values()) * 1e3,
            "masters": sram,
        }
        rows[test]["total"] = rows[test]["cells"] + rows[test]["sram"]
    full = rows["workload"]
    for row in rows.values():
        row["cell_share"] = row["cells"] / full["cells"]
        row["share"] = row["total"] / full["total"]
    return rows


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(cells) for cells in lines] + [rule]


def wrap(paragraph):
    # Keep each figure on one line with its unit
    return textwrap.fill(paragraph.replace(" mW", "\xa0mW"), 76).replace("\xa0", " ")


def write_table(work, rows, runs, netlist):
    digest = hashlib.sha256(open(netlist, "rb").read()).hexdigest()[:12]
    masters = sorted(SRAM_ACCESS_MW, key=lambda name: -SRAM_ACCESS_MW[name])

    with open(os.path.join(work, "power_table.csv"), "w") as handle:
        handle.write("workload,window_cycles,internal_mw,switching_mw,leakage_mw,cells_mw,"
                     "sram_estimate_mw,sram_liberty_mw,total_mw,cell_share,total_share\n")
        for test, row in rows.items():
            handle.write(f"{test},{row['cycles']},{row['internal']:.3f},{row['switching']:.3f},"
                         f"{row['leakage']:.3f},{row['cells']:.3f},{row['sram']:.3f},{row['sram_liberty']:.3f},"
                         f"{row['total']:.3f},{row['cell_share']:.4f},{row['share']:.4f}\n")
    with open(os.path.join(work, "power_sram.csv"), "w") as handle:
        handle.write("workload,macro,count,access_rate,estimate_mw,liberty_mw\n")
        for test, row in rows.items():
            for master in masters:
                entry = row["masters"].get(master)
                if entry:
                    handle.write(f"{test},{master},{entry['count']},{entry['rate']:.4f},"
                                 f"{entry['estimate'] * 1e3:.3f},{entry['liberty'] * 1e3:.3f}\n")

    header = ["Workload", "Window", "Internal", "Switching", "Leakage", "Cells", "SRAM", "Total",
              "Cell share", "Share"]
    lines = [[LABELS[test], row["cycles"], f"{row['internal']:.2f}", f"{row['switching']:.2f}",
              f"{row['leakage']:.2f}", f"{row['cells']:.2f}", f"{row['sram']:.2f}", f"{row['total']:.2f}",
              f"{row['cell_share']:.1%}", f"{row['share']:.1%}"] for test, row in rows.items()]
    text = [wrap("The power of the routed block in each workload window is listed below in mW, with the "
            "window in core cycles. Standard-cell power is split as the timer reports it, from the "
            "window's simulated activity and the SPEF. The SRAM column is an estimate, explained below "
            "the second table, and is part of the total. The cell share is the standard-cell power "
            "against that of full load, which the idle and partial limits use, and the share is the "
            "total against full load."), ""]
    text += rst_table(header, lines)

    full = rows["workload"]["masters"]
    header = ["Macro", "Count", "Idle rate", "Partial rate", "Full rate", "Estimate", "Liberty"]
    lines = [[master, full[master]["count"]]
             + [f"{rows[test]['masters'][master]['rate']:.3f}" for test in RUNS]
             + [f"{full[master]['estimate'] * 1e3:.2f}", f"{full[master]['liberty'] * 1e3:.2f}"]
             for master in masters if master in full]
    text += ["", wrap("The SRAM power by macro is listed below, with the mean accesses a core cycle of each "
             "macro in every window and the full-load power in mW, by estimate and by the macros' "
             "Liberty views."), ""]
    text += rst_table(header, lines)

    rates = ", ".join(f"{master.split('_')[-1]} {SRAM_ACCESS_MW[master]:g} mW" for master in masters)
    text += ["", wrap("The SRAM power is an estimate. The macros have typical-only Liberty views, which give "
             "every size the same clock-pin energy and leakage, so the table uses the SRAM power at "
             f"one access per core cycle ({rates}) scaled by each macro's access rate in the "
             "window. An access is a core cycle with ce_in high, counted from the simulated enable and "
             "bounded by the edges at the macro's clock pin. The estimate holds no SRAM leakage. The "
             "Liberty figures come from the timer on the same activity and are shown for comparison "
             "only.")]
    loads = runs["workload"]["loads"]
    beats = ", ".join(f"{port} {count / runs['workload']['cycles']:.2f}"
                      for port, count in runs["workload"]["beats"].items())
    if loads:
        shares = ", ".join(f"{name} {value:.2f}" for name, value in loads["shares"].items())
        text += ["", wrap(f"The full-load window of {loads['cycles']} cycles held these shares of "
                                   f"its cycles by load: {shares}. It carried {beats} beats a cycle (put, "
                                   "vic and page).")]
    else:
        text += ["", wrap(f"The testbench printed no shares by load for the full-load window, "
                                   f"which carried {beats} beats a cycle (put, vic and page).")]
    text += ["", wrap(f"The figures were made by checks/power.py in {work} on the routed "
                               f"netlist (SHA-256 {digest}...) and its SPEF.")]
    with open(os.path.join(work, "power_table.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power against full load")
    parser.add_argument("work", nargs="?", default="build/checks/power")
    parser.add_argument("--netlist", default="build/otaru/views/otaru.v")
    parser.add_argument("--spef", default="build/otaru/views/otaru.spef")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--inject", choices=INJECTIONS)
    args = parser.parse_args()
    started = time.time()

    try:
        need(args.netlist)
        need(args.spef)
        os.makedirs(args.work, exist_ok=True)
        binary = build_simulation(args.work, args.netlist, args.threads)

        with ThreadPoolExecutor(max_workers=min(3, args.threads)) as pool:
            futures = {test: pool.submit(simulate, binary, args.work, test) for test in RUNS}
            runs = {test: future.result() for test, future in futures.items()}

        netlist_text, masters = netlist_masters(args.netlist)
        cells = connections(netlist_text)
        accesses = {}
        for test, info in runs.items():
            duration, nets = read_window(info)
            if args.inject == f"{test}-toggle":
                forced = 0
                for net in flop_outputs(cells):
                    if net in nets:
                        nets[net] = [duration // 2, info["cycles"]]
                        forced += 1
                if forced == 0:
                    raise CannotRun(f"no flop output found in the {test} activity to inject")
                print(f"injected: {forced} flop outputs toggle every cycle in the {test} activity")
            pins, missing = write_saif(os.path.join(args.work, f"{test}.saif"), duration, nets, cells)
            accesses[test] = sram_accesses(cells, nets, duration)
            beats = ", ".join(f"{port} {count / info['cycles']:.2f}" for port, count in info["beats"].items())
            print(f"activity {test}: cycles {info['first']} to {info['first'] + info['cycles']} "
                  f"({info['cycles']} cycles), beats a cycle {beats}, {len(nets)} nets, {pins} cell pins"
                  + (f", {len(missing)} netlist nets not traced" if missing else ""))

        with ThreadPoolExecutor(max_workers=min(3, args.threads)) as pool:
            futures = {test: pool.submit(report_power, args.work, args.netlist, args.spef, masters, test)
                       for test in RUNS}
            power = {test: future.result() for test, future in futures.items()}
        unmatched = power["workload"]["unmatched"]

        full = power["workload"]["cells"]
        if full <= 0:
            raise CannotRun(f"full-load cell power {full} W is not positive")
        rows = table_rows(runs, power, accesses)
        write_table(args.work, rows, runs, args.netlist)
    except CannotRun as error:
        cannot_run(str(error))
    print(f"{'Run':<10}{'Window (cycles)':>18}{'Cells (mW)':>12}{'Macros (mW)':>13}{'Share':>8}{'Annotated':>11}")
    for test in RUNS:
        entry = power[test]
        annotated = f"{entry['annotated']:.1%}"
        print(f"{test:<10}{runs[test]['cycles']:>18}{entry['cells'] * 1e3:>12.3f}{entry['macros'] * 1e3:>13.3f}"
              f"{entry['cells'] / full:>8.1%}{annotated:>11}")
    print(f"{'Workload':<10}{'Internal':>10}{'Switching':>11}{'Leakage':>9}{'Cells':>9}{'SRAM est.':>11}"
          f"{'Total':>9}{'Share':>8}{'SRAM Lib.':>11}  (mW)")
    for test, row in rows.items():
        print(f"{test:<10}{row['internal']:>10.3f}{row['switching']:>11.3f}{row['leakage']:>9.3f}{row['cells']:>9.3f}"
              f"{row['sram']:>11.3f}{row['total']:>9.3f}{row['share']:>8.1%}{row['sram_liberty']:>11.3f}")
    loads = runs["workload"]["loads"]
    if loads:
        print(f"loads: window {loads['cycles']} cycles, "
              + ", ".join(f"{name} {value:.2f}" for name, value in loads["shares"].items()))
    else:
        print("loads: no share line in the workload run")
    print(f"table: {os.path.join(args.work, 'power_table.csv')}, power_sram.csv and power_table.rst")
    if unmatched:
        print(f"parasitics: {unmatched} nets of the SPEF not found in the netlist")
    print(f"time: {time.time() - started:.0f} s")

    results = []
    for key, test in zip(KEYS, ("idle", "partial")):
        share = power[test]["cells"] / full
        figure = (f"{test} {share:.1%} of full load ({power[test]['cells'] * 1e3:.2f} of {full * 1e3:.2f} mW, "
                  f"{runs[test]['cycles']} cycles; at most {LIMITS[test]:.0%})")
        results.append((key, share <= LIMITS[test], figure))
    report(results)


if __name__ == "__main__":
    main()
