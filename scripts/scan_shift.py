#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

from reset_four_state import CheckError, compile_and_run, need_file, need_tool, run_logged, log_tail
from reset_four_state import MACRO_MODELS, write_cell_library

BENCH = "tests/cases/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAINS = 16
OPENROAD_SECONDS = 600


# NETLIST
def write_netlist(database, work_dir):
    need_tool("openroad")
    need_file(database, "placed database")

    # The flow can rewrite its database during the run, so a copy is read instead, taken
    # right after the copy of the chain report.
    copy = work_dir / Path(database).name
    shutil.copyfile(database, copy)
    netlist = work_dir / (copy.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = work_dir / "write_netlist.tcl"
    script.write_text(f"read_db {copy}\nwrite_verilog {netlist}\n")
    log = work_dir / "write_netlist.log"
    code = run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                      log, OPENROAD_SECONDS)
    if code != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist, see {log}\n{log_tail(log)}")
    return netlist


def read_instances(netlist):
    text = Path(netlist).read_text(errors="replace")
    match = re.search(r"^\s*module\s+rcc\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist} has no module rcc")
    instances = {}
    aliases = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout|reg|tri)\b", statement):
            continue
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
        if assign:
            aliases.append((assign.group(2).strip(), assign.group(1).strip()))
            continue
        if statement.startswith("("):
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            raise CheckError(f"cannot parse the netlist statement: {statement[:120]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", instance.group(3))}
        instances[instance.group(2).strip()] = (instance.group(1), pins)
    return instances, aliases


# CHAIN TRACE
# A chain runs from scan_in[i] through buffers, inverters and SI to QN of each SDFH, to
# scan_out[i]. Each QN and each inverter inverts the stream.
def trace_chains(instances, aliases):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    for source, target in aliases:
        loads[source].append((None, target))

    def is_repeater(cell):
        return re.match(r"(BUF|INV|HB)\w*_ASAP7_75t_", cell) is not None

    def next_links(net, inversions, depth=0):
        links = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            links.append(("port", net, inversions))
        if depth > 64:
            return links
        for name, pin in loads.get(net, []):
            if name is None:
                links += next_links(pin, inversions, depth + 1)
                continue
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                links.append(("flop", name, inversions))
            elif is_repeater(cell) and pin == "A" and "Y" in pins:
                links += next_links(pins["Y"], inversions + cell.startswith("INV"), depth + 1)
        return links

    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    others = sorted(name for name, (cell, _) in instances.items()
                    if re.match(r"(DFF|SDF|DHL|DLL)", cell) and name not in flops)
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        while True:
            links = next_links(net, 0)
            if len(links) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
                raise CheckError(f"chain {chain} after {len(members)} flops: net {net} reaches {found}, "
                                 "where exactly one SI pin or scan_out port was expected")
            kind, name, path_inversions = links[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name} after {len(members)} flops")
                break
            if name in on_chain:
                raise CheckError(f"chain {chain} reaches {name} a second time")
            on_chain.add(name)
            members.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if not net:
                raise CheckError(f"scan flop {name} has no QN net")
        chains.append({"length": len(members), "invert": inversions % 2,
                       "first": members[0] if members else None, "last": members[-1] if members else None})

    off_chain = sorted(flops - on_chain)
    if off_chain or others:
        raise CheckError(f"{len(off_chain)} scan flops and {len(others)} other flops are on no chain: "
                         f"{' '.join((off_chain + others)[:5])}")
    return chains


# CHAIN REPORT
# The stitch step's report must describe the same chains as the netlist.
def compare_report(report, chains):
    need_file(report, "scan chain report")
    reported = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)", line)
        if match:
            reported[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                             match.group(4).replace("\\", ""))
    if sorted(reported) != list(range(CHAINS)):
        raise CheckError(f"{report} lists chains {sorted(reported)}, where 0 to {CHAINS - 1} were expected")
    for index, chain in enumerate(chains):
        traced = (chain["length"], chain["first"].lstrip("\\"), chain["last"].lstrip("\\"))
        if reported[index] != traced:
            raise CheckError(f"chain {index}: the report gives length {reported[index][0]}, "
                             f"{reported[index][1]} to {reported[index][2]}, and the netlist "
                             f"length {traced[0]}, {traced[1]} to {traced[2]}, so the report does not describe this netlist")


def check_scan(arguments):
    work_dir = Path(arguments.work)
    work_dir.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    need_file(arguments.report, "scan chain report")
    report = work_dir / "scan_chains.txt"
    shutil.copyfile(arguments.report, report)
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        need_file(netlist, "netlist")
    else:
        netlist = write_netlist(arguments.database, work_dir)
    instances, aliases = read_instances(netlist)
    chains = trace_chains(instances, aliases)
    compare_report(report, chains)
    print(f"netlist {netlist}, {len(instances)} instances, {sum(chain['length'] for chain in chains)} "
          f"scan flops traced in {time.monotonic() - start:.1f} s")

    library = work_dir / "cells.v"
    macros = [Path(model) for model in MACRO_MODELS]
    for model in macros:
        need_file(model, "macro model")
    wrapped = write_cell_library(netlist, macros, arguments.platform, library, "rcc")
    print(f"{wrapped} LVT and SLVT cells mapped to RVT models")

    plusargs = []
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['invert']}"]
    code, log = compile_and_run([Path(arguments.bench), library] + macros + [netlist], BENCH_TOP,
                                work_dir, plusargs)

    results = {}
    for line in log.splitlines():
        if line.startswith("SCAN"):
            print(line)
        match = re.match(r"SCAN chain (\d+) length (\d+) invert (\d+) .* (PASS|FAIL)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    verdicts = re.findall(r"^SCAN (PASS|FAIL)\s*$", log, re.M)
    expected = {index: (chain["length"], chain["invert"], "PASS") for index, chain in enumerate(chains)}
    if verdicts != ["PASS"] or code != 0 or results != expected:
        if not results:
            print(log_tail(work_dir / "simulation.log"))
        failed = [index for index in range(CHAINS) if results.get(index) != expected[index]]
        raise CheckError(f"bench result {verdicts or 'missing'}, vvp exit code {code}, chains failed or "
                         f"missing: {failed or 'none'}")


def main():
    build = os.environ.get("BUILD", "build/rcc")
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="scan")
    parser.add_argument("--database", default=f"{build}/3_place.odb")
    parser.add_argument("--netlist")
    parser.add_argument("--report", default=f"{build}/reports/scan_chains.txt")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        check_scan(arguments)
    except CheckError as error:
        print(f"error: {error}")
        verdict = "FAIL"
    except Exception as error:
        print(f"error: the check stopped on {type(error).__name__}: {error}")
        verdict = "FAIL"
    else:
        verdict = "PASS"
    print(f"{arguments.name} took {time.monotonic() - start:.0f} s")
    print(f"CHECK {verdict} {arguments.name}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
