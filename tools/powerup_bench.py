#!/usr/bin/env python3
"""Runs the power-up testbench in the simulator, every run on every seed of random start values."""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(description="Run the power-up testbench from random start values.")
parser.add_argument("--bench", required=True, help="the generated testbench")
parser.add_argument("--run-list", required=True, help="plusargs of every run, one run a line")
parser.add_argument("--seeds", type=int, default=32, help="seeds 1 to N of the start values")
parser.add_argument("--jobs", type=int, default=6, help="runs side by side")
parser.add_argument("--out", required=True, help="work folder, with summary.txt")
parser.add_argument("--rtl-root", default=".", help="folder that holds the rtl/ to simulate (a patched copy)")
parser.add_argument("--only", default="", help="comma-separated run names, all if empty")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
parser.add_argument("--period", type=float, help="core clock period in ns (default: design.json's)")
parser.add_argument("--plusargs", default="", help="more plusargs for every run, such as +reset_hold_ns=2")
parser.add_argument("--listed-miss", action="append", default=[], metavar="RUN:PATTERN",
                    help="a run that must fail on every seed, and only on MISMATCH lines that match PATTERN")
parser.add_argument("--planted", action="store_true",
                    help="a planted fault: pass only if some run fails on a mismatch and none on anything else")
args = parser.parse_args()

TOP = "moers_dms_powerup_tb"
DUT = "moers_dms"

design = json.load(open("design.json"))
bench = design["bench"]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
models += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*P_core_behavioral_bm_bist*.v")))
models += sorted(glob.glob("tb/cells/*.v"))
rtl = [str(Path(args.rtl_root) / source) for source in design["files"]]
tb_files = [source for source in bench["files"] if Path(source).name != "moers_dms_tb.sv"]
sources = rtl + models + tb_files + [args.bench]
for source in sources:
    if not Path(source).is_file():
        sys.exit(f"FAIL missing source {source}")
period = args.period if args.period is not None else design["clocks"][0]["period_ns"]
timescale = bench.get("timescale") or "1ns/1ps"

runs = [line.strip() for line in Path(args.run_list).read_text().splitlines() if line.strip()]
names = [plusargs.replace("+", "").replace(" ", ",").replace("test=", "") for plusargs in runs]
if args.only:
    wanted = args.only.split(",")
    unknown = set(wanted) - set(names)
    if unknown:
        sys.exit(f"FAIL no run named {' '.join(sorted(unknown))}")
    runs, names = zip(*[(plusargs, name) for plusargs, name in zip(runs, names) if name in wanted])
seeds = list(range(1, args.seeds + 1))
misses = dict(item.split(":", 1) for item in args.listed_miss if item)
unknown = set(misses) - set(names)
if unknown:
    sys.exit(f"FAIL listed misses name no run: {' '.join(sorted(unknown))}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
file_list = out / "files.f"
file_list.write_text("\n".join(os.path.abspath(source) for source in sources) + "\n")

# One row a run and seed. The start values are drawn when the design is compiled, so rows of
# one seed share a compile and every seed has its own. The bench's own variables stay
# four-state from their declared values, and its seed is the run's. The testbench moves the
# clock phases by +powerup_seed.
rows = []
for seed in seeds:
    for plusargs, name in zip(runs, names):
        rows.append((name, seed, ["-nospecify", "--timescale", timescale, "--top", TOP, "--seed", "1",
                                  f"--two-state=random:{seed}", f"--two-state-module", DUT,
                                  "-f", str(file_list.resolve()), *plusargs.split(), *args.plusargs.split(),
                                  f"+powerup_seed={seed}", f"+period_ns={period}"]))
(out / "lanes.txt").write_text("".join(" ".join(row[2]) + "\n" for row in rows))
results = out / "batch"
subprocess.run(["rm", "-rf", str(results)], check=True)
print(f"power-up bench: {len(runs)} runs x {len(seeds)} seeds = {len(rows)} rows on {args.jobs} jobs", flush=True)
started = time.time()
batch = subprocess.run(["poppy", "batch", "--plain", "--lanes", str(out / "lanes.txt"), "--out", str(results),
                        "-j", str(args.jobs), "--timeout", str(args.timeout)],
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
wall = time.time() - started
(out / "batch.log").write_text(batch.stdout)

# Verdict of each row, as the sign-off judges a bench run: the last line is BENCH PASS, and
# there is no BENCH FAIL, error or failed assertion. A missing row, a time-out or a failed
# compile is a failure of its own kind.
records = {}
records_file = results / "records.txt"
if records_file.is_file():
    for line in records_file.read_text().splitlines():
        number, _, record = line.partition(" ")
        records[int(number)] = record.strip()


def verdict(index, name):
    stdout_file = results / "rows" / str(index) / "stdout"
    stderr_file = results / "rows" / str(index) / "stderr"
    record = records.get(index, "no record")
    if not stdout_file.is_file():
        return "tool", f"no output ({record})"
    text = stdout_file.read_text(errors="replace")
    errors = stderr_file.read_text(errors="replace") if stderr_file.is_file() else ""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    mismatches = [line for line in lines if "MISMATCH" in line]
    if "EXIT" not in record or re.search(r"time|kill|signal", record, re.I):
        return "tool", f"{record}; {(mismatches or lines or ['no output'])[-1]}"
    if name in misses:
        # A listed miss passes the target only if it fails, and only on its listed cause.
        if not mismatches:
            return "unlisted", f"listed miss {misses[name]} did not fail: {(lines or ['no output'])[-1]}"
        others = [line for line in mismatches if not re.search(misses[name], line)]
        if others:
            return "unlisted", f"listed miss failed on another cause: {others[0]}"
        if lines[-1] != "BENCH FAIL":
            return "unlisted", f"listed miss did not run to its verdict: {lines[-1]}"
        return "listed", mismatches[0]
    if mismatches:
        return "mismatch", mismatches[0]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines or "status=0" not in record:
        error_lines = [line for line in (text + errors).splitlines() if re.search(r"error|assert", line, re.I)]
        return "tool", (error_lines or lines or [record])[0]
    return "pass", ""


table = {}
failures = []
counts = {"pass": 0, "mismatch": 0, "tool": 0, "listed": 0, "unlisted": 0}
listed = []
for index, (name, seed, _) in enumerate(rows):
    kind, line = verdict(index, name)
    counts[kind] += 1
    table[name, seed] = kind
    if kind == "listed":
        listed.append((name, seed, line))
    elif kind != "pass":
        failures.append((name, seed, kind, line))

# Summary, a run a row and a seed a column
width = max(len(name) for name in names)
report = [f"Power-up bench: {len(runs)} runs x {len(seeds)} seeds, core period {period} ns, "
          f"wall time {wall:.0f} s on {args.jobs} jobs",
          f"RTL from {args.rtl_root}/rtl, start values random in {DUT} by seed, plusargs {args.plusargs or 'none'}",
          "Listed misses: " + (", ".join(f"{name} on /{pattern}/" for name, pattern in misses.items()) or "none"),
          "", "P pass, F mismatch, T tool error, time-out or missing verdict,",
          "M listed miss failing on its listed cause alone, X listed miss that passed or failed on another cause", "",
          " " * width + "  " + " ".join(f"{seed % 100:>2}" for seed in seeds)]
for name in names:
    marks = {"pass": "P", "mismatch": "F", "tool": "T", "listed": "M", "unlisted": "X"}
    report.append(f"{name:<{width}}  " + " ".join(f"{marks[table[name, seed]]:>2}" for seed in seeds))
report += ["", f"{counts['pass']} passed, {counts['listed']} listed misses, "
               f"{counts['mismatch'] + counts['tool'] + counts['unlisted']} failed "
               f"({counts['mismatch']} on a mismatch, {counts['tool']} on a tool error or time-out, "
               f"{counts['unlisted']} listed misses not failing on their cause)"]
if listed:
    report += ["", "First mismatch of each listed miss:"]
    for name, seed, line in listed:
        report.append(f"{name} seed {seed}: {line}")
if failures:
    report += ["", "First failure line of each failing run:"]
    for name, seed, kind, line in failures:
        report.append(f"{name} seed {seed}: {line}")
    report.append(f"Logs: {results}/rows/N/stdout, row N as in {results}/rows.txt")
summary = "\n".join(report) + "\n"
(out / "summary.txt").write_text(summary)
print(summary, end="")

if len(records) != len(rows):
    print(f"FAIL the simulator reported {len(records)} of {len(rows)} rows")
    sys.exit(1)
if args.planted:
    if counts["tool"] or counts["unlisted"] or not counts["mismatch"]:
        print("FAIL the planted fault was not caught by a mismatch alone")
        sys.exit(1)
    print(f"PASS the planted fault fails {counts['mismatch']} runs")
    sys.exit(0)
sys.exit(1 if failures else 0)
