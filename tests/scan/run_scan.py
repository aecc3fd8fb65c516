#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, with the chain lengths of the stitch log."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 10
DOMAINS = ["core"] * 8 + ["smp", "ring"]
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan: FAIL: {message}", flush=True)
    sys.exit(1)


def chain_lengths(log):
    pattern = re.compile(r"Scan chain (\d+): (\w+) domain, (\d+) flops")
    lengths = {}
    for line in open(log):
        match = pattern.search(line)
        if not match:
            continue
        chain, domain, length = int(match[1]), match[2], int(match[3])
        if chain >= CHAINS or domain != DOMAINS[chain]:
            fail(f"{log}: chain {chain} is in the {domain} domain, which no chain of this design is")
        if lengths.get(chain, length) != length:
            fail(f"{log}: chain {chain} is reported twice with different lengths")
        lengths[chain] = length
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        fail(f"{log}: no length for chains {missing}")
    return [lengths[chain] for chain in range(CHAINS)]


def scan_flops(netlist):
    cell = re.compile(r"^\s*sg13g2_sdf\w+\s")
    with open(netlist) as text:
        return sum(1 for line in text if cell.match(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="placement log with the stitch report")
    parser.add_argument("--work", required=True, help="folder for the file list and the simulation log")
    parser.add_argument("--sim", required=True, help="simulator command that takes a file list last")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    for path in (args.netlist, args.log):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")

    # Lengths, and an independent count of the scan flops
    lengths = chain_lengths(args.log)
    flops = scan_flops(args.netlist)
    if flops != sum(lengths):
        fail(f"the netlist has {flops} scan flops, the chains of {args.log} hold {sum(lengths)}")
    print(f"scan: {args.netlist}, {flops} scan flops, chain lengths {','.join(map(str, lengths))}", flush=True)

    # Sources
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    macros = json.load(open(os.path.join(HERE, "../../design.json")))["macros"]
    sources = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    sources += [os.path.join(sram, f"{macro}.v") for macro in macros]
    sources += [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    sources += [os.path.abspath(args.netlist), os.path.join(HERE, "scan_shift_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(os.path.abspath(args.work), "scan_shift.f")
    with open(file_list, "w") as listing:
        # The SRAM models take their functional view without timing.
        listing.write("-DFUNCTIONAL\n")
        listing.write("\n".join(sources) + "\n")

    # Simulation
    command = shlex.split(args.sim) + [file_list] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    sim_log = os.path.join(args.work, "scan_shift.log")
    start = time.time()
    try:
        with open(sim_log, "w") as output:
            run = subprocess.run(command, cwd=args.work, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s, see {sim_log}")
    seconds = time.time() - start
    text = open(sim_log, errors="replace").read()
    for line in text.splitlines():
        if line.startswith("SCAN ") or "SCAN FAIL" in line or line.startswith("scan:"):
            print(line)
    print(f"scan: simulation took {seconds:.0f} s, log {sim_log}", flush=True)

    # Verdict
    passed = set(int(chain) for chain in re.findall(r"^SCAN PASS chain (\d+):", text, re.M))
    closing = re.search(r"^scan: (\d+) passed, (\d+) failed$", text, re.M)
    problems = []
    if run.returncode:
        problems.append(f"the simulator exited with {run.returncode}")
    if "SCAN FAIL" in text:
        problems.append("a chain failed")
    if not closing:
        problems.append("no closing line")
        for line in text.splitlines()[-5:]:
            print(line)
    elif (int(closing[1]), int(closing[2])) != (CHAINS, 0):
        problems.append(f"{closing[2]} chains failed")
    if passed != set(range(CHAINS)):
        problems.append(f"no pass line for chains {sorted(set(range(CHAINS)) - passed)}")
    if problems:
        fail(", ".join(problems))
    print(f"scan: all {CHAINS} chains shift", flush=True)


if __name__ == "__main__":
    main()
