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
    words = [bench["top"], *args.sources, *bench["files"], *run_name.split(),
             f"+period_ns={design['clocks'][0]['period_ns']}"]
    print(f"stop_restart run: {run_name}", flush=True)
    run = subprocess.run(["bash", "-c", f"{args.simulator} {shlex.join(words)}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    text = run.stdout
    returncode = run.returncode
    (out / "stop_restart.log").write_text(text)

# Parse
TIME = r"(?P<time>\d+(?:\.\d+)?) ns"
patterns = {
    "core_stop": re.compile(rf"^{TIME} core stop (?P<number>\d+) after (?P<cycles>-?\d+) cycles$"),
    "core_hidden": re.compile(rf"^{TIME} core stop (?P<number>\d+) in a dwell, not measured$"),
    "smp_probe": re.compile(rf"^{TIME} sample stop (?P<number>\d+) probed from edge (?P<edge>-?\d+) "
                            r"with (?P<probes>-?\d+) samples$"),
    "restart_probe": re.compile(rf"^{TIME} sample restart (?P<number>\d+) probed at edge (?P<edge>-?\d+)$"),
    "probe_check": re.compile(rf"^{TIME} probes (?P<where>[^:]+): (?P<events>\d+) sample stops and restarts, "
                              r"\d+ samples taken as due$"),
    "smp_stop": re.compile(rf"^{TIME} sample stop after (?P<cycles>-?\d+) cycles "
                           r"\(\d+ taken, -?\d+ driven before the CTRL edge at \d+(?:\.\d+)? ns\)$"),
    "smp_restart": re.compile(rf"^{TIME} sample restart at edge (?P<cycles>-?\d+)$"),
    "total": re.compile(r"^(?P<smp>\d+) sample and (?P<core>\d+) core stops in (?P<cycles>\d+) core cycles$"),
    "figure": re.compile(r"^FIGURE (?P<name>\w+) (?P<value>-?\d+)$"),
}
expected = re.compile(r"core stop|sample stop|sample restart|probes|stops in|FIGURE")

failures = []
unparsed = []
core_cycles_of = {}
core_hidden = set()
stop_probes = {}
restart_probes = {}
probe_checks = []
smp_stop_cycles = []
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
    if kind in ("core_stop", "core_hidden"):
        number = int(found["number"])
        if number in core_cycles_of or number in core_hidden:
            failures.append(f"core stop printed twice: {line}")
        if kind == "core_stop":
            core_cycles_of[number] = int(found["cycles"])
        else:
            core_hidden.add(number)
    elif kind == "smp_probe":
        number = int(found["number"])
        if number in stop_probes:
            failures.append(f"sample stop printed twice: {line}")
        stop_probes[number] = (int(found["edge"]), int(found["probes"]))
    elif kind == "restart_probe":
        number = int(found["number"])
        if number in restart_probes:
            failures.append(f"sample restart printed twice: {line}")
        restart_probes[number] = int(found["edge"])
    elif kind == "probe_check":
        probe_checks.append(int(found["events"]))
    elif kind == "smp_stop":
        smp_stop_cycles.append(int(found["cycles"]))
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

# Core stops are measured one by one, except those that a running dwell hides.
core_measured = list(core_cycles_of.values())
if len(core_measured) < EVENTS_MIN:
    failures.append(f"core: {len(core_measured)} stops measured, fewer than {EVENTS_MIN}")
for number, cycles in sorted(core_cycles_of.items()):
    if not 1 <= cycles <= STOP_LIMIT:
        failures.append(f"core stop {number} after {cycles} cycles, limit {STOP_LIMIT}")

# Each sample stop and restart is checked by probes at its limit, and the counters must have
# confirmed every probe of the run at a crossing check.
if len(stop_probes) < EVENTS_MIN or len(restart_probes) < EVENTS_MIN:
    failures.append(f"sample: {len(stop_probes)} stops and {len(restart_probes)} restarts probed, "
                    f"fewer than {EVENTS_MIN}")
if stop_probes.keys() != restart_probes.keys():
    failures.append("sample stops and restarts probed do not pair up")
for number, (edge, probes) in sorted(stop_probes.items()):
    if edge != STOP_LIMIT + 1 or probes < 1:
        failures.append(f"sample stop {number} probed from edge {edge} with {probes} samples, "
                        f"due from edge {STOP_LIMIT + 1}")
for number, edge in sorted(restart_probes.items()):
    if edge != RESTART_LIMIT:
        failures.append(f"sample restart {number} probed at edge {edge}, due at edge {RESTART_LIMIT}")
if sum(probe_checks) != len(stop_probes):
    failures.append(f"the crossing checks confirm {sum(probe_checks)} probed sample events of {len(stop_probes)}")

# Exact sample figures from the counters
if not smp_stop_cycles:
    failures.append("sample: no exact stop figure found")
elif not all(1 <= cycles <= STOP_LIMIT for cycles in smp_stop_cycles):
    failures.append(f"sample: exact stops after {smp_stop_cycles} cycles, limit {STOP_LIMIT}")
if not restart_cycles:
    failures.append("sample: no exact restart figure found")
elif not all(1 <= cycles <= RESTART_LIMIT for cycles in restart_cycles):
    failures.append(f"sample: exact restarts at edges {restart_cycles}, limit {RESTART_LIMIT}")

core_cycles = None
if len(totals) != 1:
    failures.append(f"{len(totals)} lines with the stop counts and core cycles, expected 1")
else:
    core_cycles = int(totals[0]["cycles"])
    if core_cycles >= CORE_CYCLES_BELOW:
        failures.append(f"{core_cycles} core cycles, limit below {CORE_CYCLES_BELOW}")
    if int(totals[0]["core"]) != len(core_cycles_of) + len(core_hidden):
        failures.append(f"the bench counted {totals[0]['core']} core stops, the log shows "
                        f"{len(core_cycles_of) + len(core_hidden)}")
    if int(totals[0]["smp"]) != len(stop_probes):
        failures.append(f"the bench counted {totals[0]['smp']} sample stops, the log shows {len(stop_probes)}")

# Each FIGURE is the worst of the figures printed above it, so a mismatch means lost lines.
all_stops = smp_stop_cycles + core_measured
if "stop_cycles" not in figures or not all_stops or figures["stop_cycles"] != max(all_stops):
    failures.append(f"FIGURE stop_cycles {figures.get('stop_cycles')} against the worst stop line {max(all_stops, default=None)}")
if "restart_cycles" not in figures or not restart_cycles or figures["restart_cycles"] != max(restart_cycles):
    failures.append(f"FIGURE restart_cycles {figures.get('restart_cycles')} against the worst restart line "
                    f"{max(restart_cycles, default=None)}")


# Record
def worst(values):
    return max(values) if values else ""


def mean(values):
    return f"{sum(values) / len(values):.2f}" if values else ""


rows = [
    ("stops", "sample", totals[0]["smp"] if len(totals) == 1 else "", EVENTS_MIN, "at least", ""),
    ("stops", "core", totals[0]["core"] if len(totals) == 1 else "", EVENTS_MIN, "at least", ""),
    ("stops_within_limit", "sample", len(stop_probes), EVENTS_MIN, "at least", len(stop_probes)),
    ("restarts_within_limit", "sample", len(restart_probes), EVENTS_MIN, "at least", len(restart_probes)),
    ("worst_stop_cycles", "sample", worst(smp_stop_cycles), STOP_LIMIT, "at most", len(smp_stop_cycles)),
    ("mean_stop_cycles", "sample", mean(smp_stop_cycles), STOP_LIMIT, "at most", len(smp_stop_cycles)),
    ("worst_restart_cycles", "sample", worst(restart_cycles), RESTART_LIMIT, "at most", len(restart_cycles)),
    ("mean_restart_cycles", "sample", mean(restart_cycles), RESTART_LIMIT, "at most", len(restart_cycles)),
    ("worst_stop_cycles", "core", worst(core_measured), STOP_LIMIT, "at most", len(core_measured)),
    ("mean_stop_cycles", "core", mean(core_measured), STOP_LIMIT, "at most", len(core_measured)),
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
    f"{'event':16} {'count':>6} {'within limit':>13} {'measured':>9} {'worst':>6} {'mean':>6}",
    f"{'sample stop':16} {len(stop_probes):>6} {len(stop_probes):>13} {len(smp_stop_cycles):>9} "
    f"{worst(smp_stop_cycles):>6} {mean(smp_stop_cycles):>6}",
    f"{'sample restart':16} {len(restart_probes):>6} {len(restart_probes):>13} {len(restart_cycles):>9} "
    f"{worst(restart_cycles):>6} {mean(restart_cycles):>6}",
    f"{'core stop':16} {len(core_cycles_of) + len(core_hidden):>6} {len(core_measured):>13} "
    f"{len(core_measured):>9} {worst(core_measured):>6} {mean(core_measured):>6}",
    "",
    f"Core cycles: {core_cycles}, limit below {CORE_CYCLES_BELOW}.",
    f"Limits: at least {EVENTS_MIN} stops of each domain and {EVENTS_MIN} sample restarts, a stop within "
    f"{STOP_LIMIT} cycles of the stopped domain, samples accepted within {RESTART_LIMIT} cycles of a sample "
    "restart.",
    "Every core stop of an idle core is measured from dwell_busy. The core stops made while a dwell runs "
    f"({len(core_hidden)}) are counted but cannot be measured, because the dwell holds dwell_busy high.",
    f"Every random sample stop gets probe samples from edge {STOP_LIMIT + 1} and every restart a sample at edge "
    f"{RESTART_LIMIT}, and the counters at the crossing checks must show none of the probes and all of "
    "those samples taken. The exact sample figures come from separate stops with a counter snapshot on "
    "each side.",
    *failures,
    verdict,
]
(out / "stop_record.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failures else 0)
