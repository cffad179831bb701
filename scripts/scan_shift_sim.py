#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain of a database
# =============================================================================

import argparse
import os
import re
import sys
import time

from tool_run import Failure, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CLOCK_GATE = os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.v")
TRACER = os.path.join(ROOT, "scripts", "scan_chains.tcl")


def read_chains(path):
    chains = {}
    scan_flops = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            found = re.fullmatch(r"scan_flops (\d+)", line)
            if found:
                scan_flops = int(found.group(1))
                continue
            if re.fullmatch(r"spare_flops \d+", line):
                continue
            found = re.fullmatch(r"chain (\d+) length (\d+) inverted ([01]) first (\S+) last (\S+)", line)
            if found:
                chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
                continue
            found = re.fullmatch(r"chain (\d+) broken after (\d+) registers: (.*)", line)
            if found:
                raise Failure(f"chain {found.group(1)} is broken after {found.group(2)} registers: {found.group(3)}")
            raise Failure(f"unparsed line in {path}: {line}")
    if scan_flops is None:
        raise Failure(f"no scan register count in {path}")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{len(chains)} chains in the database, {CHAINS} expected")
    return chains, scan_flops


def read_bench(output, chains):
    seen = {}
    verdict = None
    cycles = None
    for line in output.splitlines():
        if re.match(r"(ERROR|FATAL|Segmentation)", line) or "error:" in line.lower():
            raise Failure(f"simulator: {line.strip()}")
        if not line.startswith("SCAN"):
            continue
        if line.startswith("SCAN ERROR"):
            raise Failure(f"testbench: {line[11:].strip()}")
        found = re.fullmatch(r"SCAN CHAIN (\d+) length (\d+) lag (-?\d+) errors (\d+) of (\d+)", line.strip())
        if found:
            seen[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
            continue
        found = re.fullmatch(r"SCAN CYCLES (\d+)", line.strip())
        if found:
            cycles = int(found.group(1))
            continue
        if line.strip() == "SCAN SHIFT PASS" or re.fullmatch(r"SCAN SHIFT FAIL \d+ chains", line.strip()):
            verdict = line.strip()
            continue
        raise Failure(f"unparsed line from the testbench: {line.strip()}")
    if verdict is None:
        raise Failure("the testbench gave no verdict")
    if sorted(seen) != sorted(chains):
        raise Failure(f"the testbench reported {len(seen)} of {len(chains)} chains")
    return seen, cycles, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    options = parser.parse_args()

    started = time.time()
    lines = []
    try:
        kit = os.path.join(options.pdk_root, "ihp-sg13g2", "libs.ref")
        liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
        memories = os.path.join(kit, "sg13g2_sram", "verilog")
        for path in (options.odb, liberty, memories, BENCH, CLOCK_GATE, TRACER):
            if not os.path.exists(path):
                raise Failure(f"missing {path}")
        os.makedirs(options.out, exist_ok=True)
        netlist = os.path.join(options.out, "netlist.v")
        chain_file = os.path.join(options.out, "chains.txt")
        cells = os.path.join(options.out, "cells.v")
        for path in (netlist, chain_file, cells):
            if os.path.exists(path):
                os.remove(path)

        # Netlist and chain lengths from the database
        env = dict(os.environ, ETR_ODB=os.path.abspath(options.odb), ETR_NETLIST=netlist, ETR_CHAINS=chain_file)
        _, seconds = run(["openroad", "-no_init", "-exit", "-threads", "1", TRACER],
                         os.path.join(options.out, "openroad.log"), options.timeout, env)
        lines.append(f"netlist and chains  {seconds:6.1f} s")
        if not os.path.exists(chain_file) or not os.path.exists(netlist):
            raise Failure("OpenROAD wrote no netlist or chain list")
        chains, scan_flops = read_chains(chain_file)
        covered = sum(length for length, _ in chains.values())
        if covered != scan_flops:
            raise Failure(f"{covered} of {scan_flops} scan registers are in the chains")

        # Flip-flops from Liberty update by nonblocking assignment, so a register
        # behind a clock buffer or gate still takes its neighbour's old value.
        # The kit's Verilog flip-flops do not, and lose bits in Icarus.
        script = f"read_liberty -ignore_miss_func {liberty}\nwrite_verilog -noattr {cells}\n"
        _, seconds = run(["yosys", "-q", "-p", script.replace("\n", "; ")],
                         os.path.join(options.out, "yosys.log"), options.timeout)
        lines.append(f"cell models         {seconds:6.1f} s")

        with open(netlist) as handle:
            macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
        models = [os.path.join(memories, f"{name}.v") for name in macros]
        models += [os.path.join(memories, name) for name in
                   ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        for path in models:
            if not os.path.exists(path):
                raise Failure(f"missing macro model {path}")

        binary = os.path.join(options.out, "scan_shift.vvp")
        _, seconds = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, BENCH, netlist, cells,
                          CLOCK_GATE] + models, os.path.join(options.out, "iverilog.log"), options.timeout)
        lines.append(f"compile             {seconds:6.1f} s")

        arguments = []
        for chain, (length, inverted) in sorted(chains.items()):
            arguments += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
        output, seconds = run(["vvp", "-n", binary] + arguments, os.path.join(options.out, "vvp.log"),
                              options.timeout)
        lines.append(f"shift               {seconds:6.1f} s")

        seen, cycles, verdict = read_bench(output, chains)
        failed = []
        lines.append("")
        lines.append("chain  length  seen after  errors  clock")
        for chain, (length, inverted) in sorted(chains.items()):
            bench_length, lag, errors, checked = seen[chain]
            good = bench_length == length and lag == length and errors == 0
            if not good:
                failed.append(chain)
            lines.append(f"{chain:>5}  {length:>6}  {lag:>10}  {errors:>6}  "
                         f"{'link_clk' if chain == CHAINS - 1 else 'core_clk'}"
                         f"{'' if good else '  FAIL'}")
        lines.append(f"{covered} scan registers, {cycles} shift cycles at 40 ns")
        if failed or verdict != "SCAN SHIFT PASS":
            raise Failure(f"chains {', '.join(str(chain) for chain in failed) or 'none'} failed, bench says "
                          f"'{verdict}'")
        result = (f"PASS scan_shift_sim: {CHAINS} chains, {covered} registers, every pattern at scan_out "
                  f"after exactly its chain length ({time.time() - started:.0f} s)")
        code = 0
    except Failure as failure:
        result = f"FAIL scan_shift_sim: {failure}"
        code = 1

    text = "\n".join(lines + [result]) + "\n"
    print(text, end="")
    if os.path.isdir(options.out):
        with open(os.path.join(options.out, "scan_shift.txt"), "w") as handle:
            handle.write(text)
    sys.exit(code)


if __name__ == "__main__":
    main()
