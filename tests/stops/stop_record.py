#!/usr/bin/env python3
"""Stop and restart record from the bench's stop_restart run."""
import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

STOP_LIMIT = 6
RESTART_LIMIT = 8
EVENTS_MIN = 100
CORE_CYCLES_BELOW = 50000

parser = argparse.ArgumentParser(description="Run the stop_restart bench run and write its stop and restart record.")
parser.add_argument("--simulator", help="shell command that takes a top, then sources and plusargs")
parser.add_argument("--log", help="parse this log of the run instead of running it")
parser.add_argument("--out", required=True, help="folder for the record")
parser.add_argument("sources", nargs="*", help="RTL and models")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
design = json.load(open("design.json"))
bench = design["bench"]
runs = [plusargs for plusargs in bench["plusargs"] if "+test=stop_restart" in plusargs.split()]
if len(runs) != 1:
    sys.exit("design.json lists no single stop_restart bench run")
run_name = runs[0]

# Run or read the log
if args.log:
    text = Path(args.log).read_text()
    returncode = 0
else:
    if not args.simulator or not args.sources:
        sys.exit("give --simulator and the sources, or --log")
    # +trace makes the bench print every CTRL write, and each one is a stop or a restart.
    words = [bench["top"], *args.sources, *bench["files"], *run_name.split(), "+trace",
             f"+period_ns={design['clocks'][0]['period_ns']}"]
    print(f"stop_restart run: {run_name} +trace", flush=True)
    run = subprocess.run(["bash", "-c", f"{args.simulator} {shlex.join(words)}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = run.stdout
    returncode = run.returncode
    (out / "stop_restart.log").write_text(text)

# Parse
TIME = r"(?P<time>\d+(?:\.\d+)?) ns"
patterns = {
    "ctrl": re.compile(rf"^{TIME} CTRL (?P<value>[0-9a-f])$"),
    "core_stop": re.compile(rf"^{TIME} core stop after (?P<cycles>-?\d+) cycles$"),
    "smp_stop": re.compile(rf"^{TIME} sample stop after (?P<cycles>-?\d+) cycles "
                           r"\(\d+ taken, -?\d+ driven before the CTRL edge at \d+(?:\.\d+)? ns\)$"),
    "smp_restart": re.compile(rf"^{TIME} sample restart at edge (?P<cycles>-?\d+)$"),
    "total": re.compile(r"^(?P<smp>\d+) sample and (?P<core>\d+) core stops in (?P<cycles>\d+) core cycles$"),
    "figure": re.compile(r"^FIGURE (?P<name>\w+) (?P<value>-?\d+)$"),
}
expected = re.compile(r"CTRL|stop after|restart at|stops in|FIGURE")

failures = []
unparsed = []
ctrl = 0
stops = {"sample": 0, "core": 0}
restarts = {"sample": 0, "core": 0}
stop_cycles = {"sample": [], "core": []}
restart_cycles = []
totals = []
figures = {}
lines = [line.strip() for line in text.splitlines() if line.strip()]
for line in lines:
    kind = None
    for name, pattern in patterns.items():
        found = pattern.match(line)
        if found:
            kind = name
            break
    if kind is None:
        if expected.search(line):
            unparsed.append(line)
        continue
    if kind == "ctrl":
        value = int(found["value"], 16)
        for bit, domain in ((0, "sample"), (1, "core")):
            before = ctrl >> bit & 1
            after = value >> bit & 1
            if after > before:
                stops[domain] += 1
            elif after < before:
                restarts[domain] += 1
        ctrl = value
    elif kind == "core_stop":
        stop_cycles["core"].append(int(found["cycles"]))
    elif kind == "smp_stop":
        stop_cycles["sample"].append(int(found["cycles"]))
    elif kind == "smp_restart":
        restart_cycles.append(int(found["cycles"]))
    elif kind == "total":
        totals.append(found)
    elif kind == "figure":
        figures[found["name"]] = int(found["value"])

# Verdict
if returncode or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
    failures.append(f"the bench run failed (exit {returncode}, last line {lines[-1] if lines else 'none'!r})")
for line in unparsed:
    failures.append(f"unparsed line: {line}")
for domain in ("sample", "core"):
    if stops[domain] < EVENTS_MIN or restarts[domain] < EVENTS_MIN:
        failures.append(f"{domain}: {stops[domain]} stops and {restarts[domain]} restarts, fewer than {EVENTS_MIN}")
    if not stop_cycles[domain]:
        failures.append(f"{domain}: no stop latency found")
    elif max(stop_cycles[domain]) > STOP_LIMIT:
        failures.append(f"{domain}: stop after {max(stop_cycles[domain])} cycles, limit {STOP_LIMIT}")
if not restart_cycles:
    failures.append("sample: no restart latency found")
elif max(restart_cycles) > RESTART_LIMIT:
    failures.append(f"sample: restart at edge {max(restart_cycles)}, limit {RESTART_LIMIT}")
core_cycles = None
if len(totals) != 1:
    failures.append(f"{len(totals)} lines with the stop counts and core cycles, expected 1")
else:
    core_cycles = int(totals[0]["cycles"])
    if core_cycles >= CORE_CYCLES_BELOW:
        failures.append(f"{core_cycles} core cycles, limit below {CORE_CYCLES_BELOW}")
    # The bench's own count covers the random stops only, so the CTRL writes must cover it.
    if int(totals[0]["smp"]) > stops["sample"] or int(totals[0]["core"]) > stops["core"]:
        failures.append("the bench counted more stops than its CTRL writes show")

# Each FIGURE is the worst of the latencies printed above it, so a mismatch means lost lines.
all_stops = stop_cycles["sample"] + stop_cycles["core"]
if "stop_cycles" not in figures or not all_stops or figures["stop_cycles"] != max(all_stops):
    failures.append(f"FIGURE stop_cycles {figures.get('stop_cycles')} against the worst stop line {max(all_stops, default=None)}")
if "restart_cycles" not in figures or not restart_cycles or figures["restart_cycles"] != max(restart_cycles):
    failures.append(f"FIGURE restart_cycles {figures.get('restart_cycles')} against the worst restart line "
                    f"{max(restart_cycles, default=None)}")


# Record
def worst(values):
    return max(values) if values else ""


rows = [
    ("stops", "sample", stops["sample"], EVENTS_MIN, "at least", ""),
    ("restarts", "sample", restarts["sample"], EVENTS_MIN, "at least", ""),
    ("stops", "core", stops["core"], EVENTS_MIN, "at least", ""),
    ("restarts", "core", restarts["core"], EVENTS_MIN, "at least", ""),
    ("worst_stop_cycles", "sample", worst(stop_cycles["sample"]), STOP_LIMIT, "at most", len(stop_cycles["sample"])),
    ("worst_stop_cycles", "core", worst(stop_cycles["core"]), STOP_LIMIT, "at most", len(stop_cycles["core"])),
    ("worst_restart_cycles", "sample", worst(restart_cycles), RESTART_LIMIT, "at most", len(restart_cycles)),
    ("core_cycles", "core", core_cycles if core_cycles is not None else "", CORE_CYCLES_BELOW, "below", ""),
]
with open(out / "stop_record.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["figure", "domain", "value", "limit", "bound", "events_measured"])
    writer.writerows(rows)

verdict = "STOP RECORD FAIL" if failures else "STOP RECORD PASS"
summary = [
    f"Stop and restart record of the bench run {run_name}",
    "",
    f"{'domain':8} {'stops':>6} {'restarts':>9} {'worst stop':>11} {'worst restart':>14}",
    f"{'sample':8} {stops['sample']:>6} {restarts['sample']:>9} {worst(stop_cycles['sample']):>11} "
    f"{worst(restart_cycles):>14}",
    f"{'core':8} {stops['core']:>6} {restarts['core']:>9} {worst(stop_cycles['core']):>11} {'':>14}",
    "",
    f"Core cycles: {core_cycles}, limit below {CORE_CYCLES_BELOW}.",
    f"Limits: at least {EVENTS_MIN} stops and restarts of each domain, a stop within {STOP_LIMIT} cycles "
    f"of the stopped domain, samples accepted within {RESTART_LIMIT} cycles of a sample restart.",
    f"Latencies are those that the bench prints: {len(stop_cycles['sample'])} sample stop, "
    f"{len(restart_cycles)} sample restart and {len(stop_cycles['core'])} core stop lines "
    "(a core stop is printed only when it is a new worst). Stops and restarts are counted "
    "from the CTRL writes.",
    *failures,
    verdict,
]
(out / "stop_record.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failures else 0)
