#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from reset_four_state import CheckError, need_file, need_tool, run_logged, log_tail
from reset_four_state import MACRO_MODELS, kit_blocks, module_ports, netlist_cell_types, write_cell_library
from scan_shift import write_netlist

WINDOW_TOP = "power_window"
SCOPE = [WINDOW_TOP, "bench", "dut"]
WORKLOAD = "+test=workload"
BUILD_SECONDS = 3600
RUN_SECONDS = 900
OPENROAD_SECONDS = 1200


# SEQUENTIAL CELL MODELS
# In Verilator the bench fails on a netlist whose flops and clock gates are the kit's
# primitive tables, so the sequential cells get behavioural models instead.
SEQUENTIAL_MODELS = {
    "SDFH": ({"QN", "D", "SE", "SI", "CLK"},
             "  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ({"QN", "D", "CLK"},
               "  always_ff @(posedge CLK) QN <= ~D;"),
    "ICG": ({"GCLK", "ENA", "SE", "CLK"},
            "  logic enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
}
SEQUENTIAL_NAME = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)\w*_ASAP7_75t_\w+")


def sequential_models(netlist, platform_dir, out_path):
    blocks = kit_blocks(platform_dir)
    modules = []
    for cell in sorted(netlist_cell_types(netlist)):
        if not SEQUENTIAL_NAME.fullmatch(cell):
            continue
        family = next((name for name in SEQUENTIAL_MODELS if re.fullmatch(rf"{name}x\w+", cell.split("_")[0])), None)
        if family is None:
            raise CheckError(f"sequential cell {cell} has no behavioural model")
        pins, body = SEQUENTIAL_MODELS[family]
        kit_cell = re.sub(r"_(L|SL|R)$", "_R", cell)
        if kit_cell not in blocks:
            raise CheckError(f"the kit has no model of {kit_cell} to check the pins of {cell}")
        ports = module_ports(blocks[kit_cell])
        if {port for port, _ in ports} != pins:
            raise CheckError(f"{cell} has pins {sorted(port for port, _ in ports)}, the model expects {sorted(pins)}")
        declarations = ", ".join(f"{'output' if direction == 'output' else 'input'} logic {port}"
                                 for port, direction in ports)
        modules.append(f"module {cell} ({declarations});\n{body}\nendmodule")
    Path(out_path).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(modules) + "\n")
    return {re.match(r"module (\w+)", module).group(1) for module in modules}


def cell_library(netlist, platform_dir, work_dir):
    sequential = work_dir / "sequential.v"
    replaced = sequential_models(netlist, platform_dir, sequential)
    macros = [Path(model) for model in MACRO_MODELS]
    for model in macros:
        need_file(model, "macro model")
    library = work_dir / "cells.v"
    write_cell_library(netlist, macros + [sequential], platform_dir, library, "rcc")

    # An RVT flop keeps its kit module in the library, which the behavioural one replaces.
    text = library.read_text()
    for name in replaced:
        text = re.sub(rf"^module {name}\b.*?^endmodule\n", "", text, flags=re.S | re.M)
    library.write_text(text)
    return [library, sequential] + macros


# GATE-LEVEL BENCH
# The bench runs inside a wrapper that dumps a SAIF file over one window and stops at its end.
WRAPPER = """`timescale 1ns/1ps
module {top};
  {bench} bench ();
  real start_ns;
  real end_ns;
  string path;
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("saif=%s", path)) begin
      #(start_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $finish;
    end
  end
endmodule
"""


def build_bench(sources, bench_top, work_dir, jobs):
    need_tool("verilator")
    wrapper = work_dir / f"{WINDOW_TOP}.sv"
    wrapper.write_text(WRAPPER.format(top=WINDOW_TOP, bench=bench_top))
    binary = work_dir / "obj" / "Vpower"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", WINDOW_TOP,
               "-Mdir", str(work_dir / "obj"), "-o", "Vpower"] + [str(source) for source in sources + [wrapper]]
    log = work_dir / "build.log"
    start = time.monotonic()
    if run_logged(command, log, BUILD_SECONDS) != 0 or not binary.is_file():
        raise CheckError(f"verilator could not build the gate-level bench, see {log}\n{log_tail(log)}")
    print(f"verilator built the gate-level bench in {time.monotonic() - start:.0f} s")
    return binary


def run_bench(binary, plusargs, log):
    start = time.monotonic()
    code = run_logged([str(binary)] + plusargs, log, RUN_SECONDS)
    text = Path(log).read_text(errors="replace")
    print(f"{Path(log).stem}: {time.monotonic() - start:.0f} s")
    return code, text


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)\s*$", text, re.M)}


# WINDOW ACTIVITY
# Verilator counts from time 0: its DURATION and T0 include the time before the window,
# and a bit that is 1 when the dump starts gets one toggle there. The window's length
# replaces both, and the extra toggle stays, which errs towards more power.
SAIF_ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")
SAIF_HEADER = re.compile(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b.*\)")


def window_saif(raw, out, start_ps, end_ps):
    need_file(raw, "SAIF dump")
    duration = end_ps - start_ps
    stack = []
    scopes = {}
    timescale = None
    for number, line in enumerate(open(raw, errors="replace"), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if text in ("(SAIFILE", "(NET"):
            stack.append(None)
        elif text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
        elif text == ")":
            if not stack:
                raise CheckError(f"{raw} line {number}: unbalanced parenthesis")
            stack.pop()
        elif match := SAIF_ENTRY.fullmatch(text):
            path = [name for name in stack if name is not None]
            if path[:len(SCOPE)] != SCOPE or len(path) > len(SCOPE) + 1:
                continue
            high = int(match.group(3))
            if high > duration:
                raise CheckError(f"{raw} line {number}: {match.group(1)} is high for {high} ps of a {duration} ps window")
            cell = path[len(SCOPE)] if len(path) > len(SCOPE) else ""
            scopes.setdefault(cell, []).append(f"({match.group(1)} (T0 {duration - high}) (T1 {high}) "
                                               f"(TZ 0) (TX 0) (TB 0) (TC {match.group(4)}))")
        elif SAIF_HEADER.fullmatch(text):
            if text.startswith("(TIMESCALE"):
                timescale = text
            if text.startswith("(DURATION") and int(text.split()[1].rstrip(")")) != end_ps:
                raise CheckError(f"{raw} ends at {text}, the window at {end_ps} ps")
        else:
            raise CheckError(f"{raw} line {number}: cannot read {text[:80]}")
    if timescale != "(TIMESCALE 1ps)":
        raise CheckError(f"{raw} has {timescale or 'no timescale'}, where 1ps was expected")
    if stack:
        raise CheckError(f"{raw} ends inside a scope")
    if len(scopes) < 2:
        raise CheckError(f"{raw} holds no cell pins under {'/'.join(SCOPE)}")

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )',
             '(TIMESCALE 1ps)', f'(DURATION {duration})']
    lines += [f"(INSTANCE {name}" for name in SCOPE]
    for cell, entries in scopes.items():
        lines += ([f"(INSTANCE {cell}"] if cell else []) + ["(NET"] + entries + [")"] + ([")"] if cell else [])
    lines += [")"] * (len(SCOPE) + 1)
    Path(out).write_text("\n".join(lines) + "\n")
    return len(scopes) - 1, sum(len(entries) for entries in scopes.values())


# POWER
def window_power(database, saif, name, work_dir):
    log = work_dir / f"power_{name}.log"
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_SAIF=str(saif),
                       CHECK_SCOPE="/".join(SCOPE), CHECK_WINDOW=name)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "4"),
               "scripts/check_idle_power.tcl"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  timeout=OPENROAD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out after {OPENROAD_SECONDS} s, see {log}")
    text = log.read_text(errors="replace")
    match = re.search(r"^POWER (\w+)((?: \w+ \S+)+)\s*$", text, re.M)
    if code != 0 or not match or match.group(1) != name:
        raise CheckError(f"openroad gave no power for the {name} window, see {log}\n{log_tail(log)}")
    words = match.group(2).split()
    result = {key: value for key, value in zip(words[::2], words[1::2])}
    print(f"power of the {name} window in {time.monotonic() - start:.0f} s: {match.group(2).strip()}")
    return result


def check_idle_power(arguments):
    work_dir = Path(arguments.work)
    work_dir.mkdir(parents=True, exist_ok=True)
    report = work_dir / "report.txt"
    report.unlink(missing_ok=True)
    for tool in ("openroad", "verilator"):
        need_tool(tool)

    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    if WORKLOAD not in bench["plusargs"]:
        raise CheckError(f"design.json has no bench run {WORKLOAD}")

    netlist = write_netlist(arguments.database, work_dir)
    database = work_dir / Path(arguments.database).name
    sources = cell_library(netlist, arguments.platform, work_dir) + [netlist] + [Path(name) for name in bench["files"]]
    binary = build_bench(sources, bench["top"], work_dir, arguments.jobs)

    # The whole run must pass on the netlist, and gives the windows.
    plusargs = [WORKLOAD, f"+period_ns={period_ns}"]
    code, text = run_bench(binary, plusargs, work_dir / "workload.log")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if code != 0 or verdicts != ["PASS"]:
        raise CheckError(f"the workload fails on the netlist (exit {code}, {verdicts or 'no verdict'}), "
                         f"see {work_dir / 'workload.log'}\n{log_tail(work_dir / 'workload.log')}")
    found = figures(text)
    windows = {}
    for name in ("busy", "idle"):
        keys = (f"{name}_start_ns", f"{name}_end_ns")
        if not all(key in found for key in keys):
            raise CheckError(f"the workload prints no FIGURE {keys[0]} and {keys[1]}")
        windows[name] = tuple(round(found[key] * 1000) for key in keys)

    powers = {}
    for name, (start_ps, end_ps) in windows.items():
        raw = work_dir / f"{name}_dump.saif"
        raw.unlink(missing_ok=True)
        window_args = [f"+window_start_ns={start_ps / 1000:.3f}", f"+window_end_ns={end_ps / 1000:.3f}",
                       f"+saif={raw}"]
        code, text = run_bench(binary, plusargs + window_args, work_dir / f"{name}.log")
        errors = re.findall(r"^(ERROR .*|BENCH FAIL)$", text, re.M)
        if code != 0 or errors:
            raise CheckError(f"the {name} window run fails (exit {code}): {errors[:3]}")
        saif = work_dir / f"{name}.saif"
        cells, pins = window_saif(raw, saif, start_ps, end_ps)
        print(f"{name} window {start_ps / 1000:.3f} to {end_ps / 1000:.3f} ns: {pins} pins of {cells} cells")
        raw.unlink()
        powers[name] = window_power(database, saif, name, work_dir)

    def value(name, key):
        try:
            return float(powers[name][key])
        except (KeyError, ValueError):
            raise CheckError(f"the {name} window gives no number for {key}: {powers[name]}")

    for name in windows:
        share = value(name, "annotated_pct")
        if share < arguments.annotated:
            raise CheckError(f"the {name} window's SAIF annotates {share:.1f}% of the pins, "
                             f"below {arguments.annotated:.0f}%")
    idle = value("idle", "cells_mw")
    busy = value("busy", "cells_mw")
    if busy <= 0.0:
        raise CheckError(f"the busy window draws {busy} mW in standard cells")
    ratio = 100.0 * idle / busy

    with open(report, "w") as out:
        out.write(f"database {arguments.database}\n")
        out.write(f"corner slow\n")
        out.write(f"parasitics {powers['busy'].get('parasitics', 'unknown')}\n")
        for name, (start_ps, end_ps) in windows.items():
            out.write(f"{name}_window_ns {start_ps / 1000:.3f} {end_ps / 1000:.3f}\n")
            for key in ("cells_mw", "macro_mw", "clock_mw", "total_mw", "annotated_pct"):
                out.write(f"{name}_{key} {value(name, key):.4f}\n")
        out.write(f"idle_ratio_pct {ratio:.2f}\n")
        out.write(f"bound_pct {arguments.bound:.1f}\n")
    print(f"standard cells draw {idle:.3f} mW idle and {busy:.3f} mW busy; macros "
          f"{value('idle', 'macro_mw'):.3f} and {value('busy', 'macro_mw'):.3f} mW apart")
    figure = f"{ratio:.1f}% ({idle:.3f} of {busy:.3f} mW, bound {arguments.bound:.0f}%)"
    if ratio > arguments.bound:
        print(f"error: standard-cell power of the idle port is above {arguments.bound:.0f}% of the busy port's")
    return figure, ratio <= arguments.bound


def main():
    build = os.environ.get("BUILD", "build/rcc")
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="idle-power")
    parser.add_argument("--database", default=f"{build}/6_final.odb")
    parser.add_argument("--work", default="build/own/idle_power")
    parser.add_argument("--bound", type=float, default=15.0)
    parser.add_argument("--annotated", type=float, default=95.0)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    start = time.monotonic()
    figure = ""
    try:
        figure, met = check_idle_power(arguments)
    except CheckError as error:
        print(f"error: {error}")
        verdict = "FAIL"
    except Exception as error:
        print(f"error: the check stopped on {type(error).__name__}: {error}")
        verdict = "FAIL"
    else:
        verdict = "PASS" if met else "FAIL"
    print(f"{arguments.name} took {time.monotonic() - start:.0f} s")
    print(f"CHECK {verdict} {arguments.name} {figure}".rstrip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
