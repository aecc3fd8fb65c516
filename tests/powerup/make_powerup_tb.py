#!/usr/bin/env python3
"""Writes the power-up testbench from the locked top-level testbench."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the power-up testbench.")
parser.add_argument("--bench", default="tb/moers_dms_tb.sv", help="the locked testbench")
parser.add_argument("--runs", default="tests/powerup/powerup_runs.sv", help="extra runs to splice in")
parser.add_argument("--out", required=True, help="the generated testbench")
parser.add_argument("--run-list", required=True, help="plusargs of every run, one run a line")
parser.add_argument("--top", default="moers_dms", help="the design's top module")
parser.add_argument("--synchronizers-drawn", action="store_true",
                    help="leave the reset synchronizers at their drawn start values, as release 1.3's copy did")
parser.add_argument("sources", nargs="+", help="design sources and models, for the synchronizer query")
args = parser.parse_args()

BENCH_MODULE = "moers_dms_tb"
POWERUP_MODULE = "moers_dms_powerup_tb"
SYNC_MODULE = "dms_reset_sync"
SYNC_FLOPS = ("meta", "sync")
PHASE_RANGES = (8000, 30000, 45000)  # core_clk, smp_clk, ring_clk, in ps


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"make_powerup_tb: {what}: expected the text once in the bench, found it {count} times")
    return text.replace(old, new)


# Reset synchronizers, by elaboration with the synchronizer kept as a black box
query = subprocess.run(
    ["yosys", "-p",
     f"read_slang --top {args.top} --blackboxed-module {SYNC_MODULE} {' '.join(args.sources)}; "
     f"select -list t:{SYNC_MODULE}"],
    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if query.returncode:
    print(query.stdout[-2000:])
    sys.exit("make_powerup_tb: the design did not elaborate")
syncs = sorted(line.split("/", 1)[1] for line in query.stdout.splitlines()
               if re.fullmatch(rf"{args.top}/[\w.\[\]]+", line.strip()))
if not syncs:
    sys.exit(f"make_powerup_tb: no instance of {SYNC_MODULE} in {args.top}")

# The flops that the bench sets must exist in the synchronizer
sync_file = [source for source in args.sources if Path(source).name == f"{SYNC_MODULE}.sv"]
if len(sync_file) != 1:
    sys.exit(f"make_powerup_tb: {SYNC_MODULE}.sv is not among the sources")
sync_text = Path(sync_file[0]).read_text()
for flop in SYNC_FLOPS:
    if not re.search(rf"^\s*logic\s+{flop}\s*;", sync_text, re.M):
        sys.exit(f"make_powerup_tb: {SYNC_MODULE} has no flop named {flop}")

bench = Path(args.bench).read_text()
runs = Path(args.runs).read_text()
extra_names = list(dict.fromkeys(re.findall(r'test == "(\w+)"', runs)))
if not extra_names:
    sys.exit(f"make_powerup_tb: {args.runs} dispatches no run")

# Module name
bench = replace_once(bench, f"module {BENCH_MODULE};", f"module {POWERUP_MODULE};", "module name")

# Start values of the synchronizers, set before any clock edge
if args.synchronizers_drawn:
    lines = ["  // Power-up",
             "  // The reset synchronizers keep their drawn start values.", ""]
else:
    lines = ["  // Power-up",
             "  // Every reset synchronizer starts released, so each asynchronous reset net falls",
             "  // with rst_n, as the level of the reset clears the flops in silicon. A synchronizer",
             "  // that starts asserted holds its net low from time zero, and a two-state simulation",
             "  // then runs no process on its falling edge.",
             "  initial begin"]
    for path in syncs:
        for flop in SYNC_FLOPS:
            lines.append(f"    dut.{path}.{flop} = 1'b1;")
    lines += ["  end", ""]
lines += ["  localparam int POWERUP_EDGES = 2;",
          "  bit powered_up = 1'b0;",
          "  realtime reset_hold_ns = 300.0;", "",
          "  initial begin",
          '    void\'($value$plusargs("reset_hold_ns=%f", reset_hold_ns));',
          "  end", "",
          "  // rst_n stays high until every clock has had two rising edges. It then falls 1 ns",
          "  // after the last of them, so that neither its fall nor its rise meets a clock edge.",
          "  task automatic powerup_edges();",
          "    fork",
          "      repeat (POWERUP_EDGES) @(posedge core_clk);",
          "      repeat (POWERUP_EDGES) @(posedge smp_clk);",
          "      repeat (POWERUP_EDGES) @(posedge ring_clk);",
          "    join",
          "    #1;",
          "  endtask", "",
          "  // Seed 1 of the start values keeps the locked run's clock phases. Every other seed",
          "  // moves each clock's phase within the locked bench's range by an offset of its own,",
          "  // and the bench still makes each draw, so that the later draws stay in order.",
          "  function automatic int powerup_phase(input int draw, input int range, input int clock);",
          "    int start_seed = 1;",
          "    longint unsigned offset;",
          '    void\'($value$plusargs("powerup_seed=%d", start_seed));',
          "    if (start_seed <= 1) return draw;",
          "    offset = 64'(start_seed) * 64'h9e3779b97f4a7c15 + 64'(clock + 1) * 64'hbf58476d1ce4e5b9;",
          "    offset = (offset ^ (offset >> 31)) * 64'h94d049bb133111eb;",
          "    offset = offset ^ (offset >> 29);",
          "    powerup_phase = int'((longint'(draw) + offset % (range + 1)) % (range + 1));",
          '    $display("power-up seed %0d: phase of clock %0d %0d ps, %0d in the locked run", start_seed, clock,',
          "             powerup_phase, draw);",
          "  endfunction", "", ""]
anchor = "  // Clock generation with random phases\n"
bench = replace_once(bench, anchor, "\n".join(lines) + anchor, "clock generation")

# Clock phases by seed
for clock, limit in enumerate(PHASE_RANGES):
    bench = replace_once(bench, f"    #($urandom_range(0, {limit}) * 0.001);\n",
                         f"    #(powerup_phase($urandom_range(0, {limit}), {limit}, {clock}) * 0.001);\n",
                         f"phase of clock {clock}")

# Reset sequence: the first chip reset waits for the clocks, and its length can be given
bench = replace_once(bench,
                     "    if ($realtime < 1.0) begin\n      rst_n = 1'b1;\n      #1;\n    end\n",
                     "    if (!powered_up) begin\n      rst_n = 1'b1;\n      powerup_edges();\n"
                     "      powered_up = 1'b1;\n    end\n",
                     "first chip reset")
bench = replace_once(bench, "    source.running = 1'b0;\n    chip_reset(300.0);\n",
                     "    source.running = 1'b0;\n    chip_reset(reset_hold_ns);\n", "chip reset of the boot")

# Extra runs
names = ", ".join(f'"{name}"' for name in extra_names)
bench = replace_once(bench, '"agc_hold"})) begin', '"agc_hold",\n                       ' + names + '})) begin',
                     "list of run names")
bench = replace_once(bench, "  // Verdict\n",
                     f"  // Extra runs of {args.runs}\n\n{runs.rstrip()}\n\n  // Verdict\n", "verdict")

header = (f"// Generated by tests/powerup/make_powerup_tb.py from {args.bench} and {args.runs}.\n"
          "// Do not edit: change the script or the runs and generate it again.\n")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(header + bench)

# Run list: the locked bench's runs from design.json, then the extra runs
design = json.load(open("design.json"))
plusargs = list(design["bench"]["plusargs"]) + [f"+test={name}" for name in extra_names]
Path(args.run_list).write_text("\n".join(plusargs) + "\n")
state = "at their drawn values" if args.synchronizers_drawn else "released"
print(f"{args.out}: {len(syncs)} reset synchronizers start {state} ({', '.join(syncs)}), {len(plusargs)} runs")
