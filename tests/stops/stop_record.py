#!/usr/bin/env python3
"""Stop and restart record from the bench's stop_restart run."""
import argparse
import csv
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from collections import Counter
from pathlib import Path

# The specification's limits
STOP_LIMIT = 6
RESTART_LIMIT = 8
EVENTS_MIN = 100
CORE_CYCLES_BELOW = 50000

HERE = Path(__file__).resolve().parent
TOP = "stop_record_top"
MONITOR_FILES = [HERE / "stop_monitor.sv", HERE / "stop_record_top.sv"]
RUN_SECONDS = 1800

parser = argparse.ArgumentParser(description="Run the stop_restart bench run with a monitor on each root gate "
                                             "and write its stop and restart record.")
parser.add_argument("--simulator", help="shell command that takes a top, then sources and plusargs")
parser.add_argument("--log", help="parse this log of the run instead of running it")
parser.add_argument("--out", required=True, help="folder for the record")
parser.add_argument("--stop-limit", type=int, default=STOP_LIMIT, help="cycles of the stopped domain")
parser.add_argument("--restart-limit", type=int, default=RESTART_LIMIT, help="cycles to the first sample")
parser.add_argument("--events-min", type=int, default=EVENTS_MIN, help="least events of each limited class")
parser.add_argument("--core-cycles-below", type=int, default=CORE_CYCLES_BELOW)
parser.add_argument("--period", type=float, help="core clock period in ns (default: design.json's)")
parser.add_argument("--length-miss", action="store_true",
                    help="the run's length over its bound is a listed miss, and the only failure it may show")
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
design_period = design["clocks"][0]["period_ns"]
period = args.period if args.period is not None else design_period


def git(*words):
    result = subprocess.run(["git", *words], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


commit = git("rev-parse", "--short", "HEAD")
if commit is None:
    commit = "unknown"
elif git("status", "--porcelain"):
    commit += "-dirty"

# Run or read the log
if args.log:
    text = Path(args.log).read_text()
    returncode = 0
else:
    if not args.simulator or not args.sources:
        sys.exit("give --simulator and the sources, or --log")
    words = [TOP, *args.sources, *bench["files"], *map(str, MONITOR_FILES), *run_name.split(),
             f"+period_ns={period}"]
    print(f"stop_restart run: {run_name} +period_ns={period}", flush=True)
    # The run gets a session of its own, so that a timeout ends the simulator too
    run = subprocess.Popen(["bash", "-c", f"{args.simulator} {shlex.join(words)}"], start_new_session=True,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        text, _ = run.communicate(timeout=RUN_SECONDS)
        returncode = run.returncode
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        text, _ = run.communicate()
        text += f"\nthe run did not finish in {RUN_SECONDS} s\n"
        returncode = "timeout"
    (out / "stop_restart.log").write_text(text)

# Parse
TIME = r"(?P<time>\d+(?:\.\d+)?) ns"
EDGE = r"(?P<edge>\d+\.\d+) ns"
patterns = {
    "monitor_stop": re.compile(rf"^monitor (?P<domain>core|sample) stop (?P<number>\d+): ring edge {EDGE}, "
                               r"(?P<cycles>-?\d+) cycles, last gated edge \d+\.\d+ ns$"),
    "monitor_restart": re.compile(rf"^monitor (?P<domain>core|sample) restart (?P<number>\d+): ring edge {EDGE}, "
                                  r"first edge (?P<cycles>-?\d+) out of reset$"),
    "monitor_error": re.compile(r"^monitor (?P<domain>core|sample) error at .*$"),
    "monitor_summary": re.compile(r"^monitor (?P<domain>core|sample) summary: (?P<stops>\d+) stops, "
                                  r"(?P<restarts>\d+) restarts, (?P<errors>\d+) errors, \d+ clock edges, "
                                  r"seed (?P<seed>-?\d+)$"),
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
expected = re.compile(r"monitor|core stop|sample stop|sample restart|probes|stops in|FIGURE")

failures = []
unparsed = []
monitor = {(domain, kind): {} for domain in ("core", "sample") for kind in ("stop", "restart")}
summaries = {"core": [], "sample": []}
bench_core = {}
core_hidden = set()
stop_probes = {}
restart_probes = {}
probe_checks = []
bench_smp_stops = []
bench_restarts = []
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
    if kind in ("monitor_stop", "monitor_restart"):
        events = monitor[(found["domain"], kind.split("_")[1])]
        number = int(found["number"])
        if number in events:
            failures.append(f"printed twice: {line}")
        events[number] = (float(found["edge"]), int(found["cycles"]))
    elif kind == "monitor_error":
        failures.append(line)
    elif kind == "monitor_summary":
        summaries[found["domain"]].append(found)
    elif kind in ("core_stop", "core_hidden"):
        number = int(found["number"])
        if number in bench_core or number in core_hidden:
            failures.append(f"core stop printed twice: {line}")
        if kind == "core_stop":
            bench_core[number] = (float(found["time"]), int(found["cycles"]))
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
        bench_smp_stops.append((float(found["time"]), int(found["cycles"])))
    elif kind == "smp_restart":
        bench_restarts.append((float(found["time"]), int(found["cycles"])))
    elif kind == "total":
        totals.append(found)
    elif kind == "figure":
        figures[found["name"]] = int(found["value"])

# Run verdict
# At a faster core clock the same run takes more core cycles than its bound,
# which is then a listed miss: the bench must fail on that mismatch alone.
misses = []
mismatches = [line for line in lines if "MISMATCH" in line]
length = re.compile(r"MISMATCH stop_restart took \d+ core cycles$")
if args.length_miss and len(mismatches) == 1 and length.search(mismatches[0]) and "BENCH FAIL" in lines:
    misses.append(f"listed miss: {mismatches[0].split('MISMATCH ', 1)[1]}")
elif returncode or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
    failures.append(f"the bench run failed (exit {returncode}, last line {lines[-1] if lines else 'none'!r})")
if args.length_miss and not misses:
    failures.append("the run's length was listed as a miss but the bench did not fail on it alone")
for line in unparsed:
    failures.append(f"unparsed line: {line}")

# Monitor sections
seeds = set()
for domain, found in summaries.items():
    if len(found) != 1:
        failures.append(f"{len(found)} {domain} monitor summaries, expected 1")
        continue
    section = found[0]
    seeds.add(int(section["seed"]))
    for kind, count in (("stop", section["stops"]), ("restart", section["restarts"])):
        events = monitor[(domain, kind)]
        if int(count) != len(events) or sorted(events) != list(range(len(events))):
            failures.append(f"the {domain} monitor counted {count} {kind}s, the log shows {len(events)}")
    if int(section["errors"]):
        failures.append(f"the {domain} monitor found {section['errors']} errors")
if len(seeds) > 1:
    failures.append(f"the monitors ran with seeds {sorted(seeds)}")
seed = seeds.pop() if len(seeds) == 1 else None
if seed is not None and f"+seed={seed}" not in run_name.split():
    failures.append(f"the run ran with seed {seed}, design.json asks for {run_name}")

# Limits on every event
classes = [
    ("core stop", ("core", "stop"), args.stop_limit, True),
    ("core restart", ("core", "restart"), None, False),
    ("sample stop", ("sample", "stop"), args.stop_limit, True),
    ("sample restart", ("sample", "restart"), args.restart_limit, True),
]
for name, key, limit, counted in classes:
    events = monitor[key]
    for number, (edge, cycles) in sorted(events.items()):
        if cycles < 1 or (limit is not None and cycles > limit):
            failures.append(f"{name} {number} at the ring edge of {edge:.3f} ns after {cycles} cycles, "
                            f"limit 1 to {limit if limit is not None else 'any'}")
    if counted and len(events) < args.events_min:
        failures.append(f"{len(events)} events of class {name}, fewer than {args.events_min}")


# The bench's own figures must equal the monitor's for the same event, which is the latest
# one whose ring edge comes before the bench prints its line.
def monitor_event(key, time):
    before = [(edge, number, cycles) for number, (edge, cycles) in monitor[key].items() if edge <= time]
    return max(before) if before else None


cross = [("core stop", ("core", "stop"), list(bench_core.values())),
         ("sample stop", ("sample", "stop"), bench_smp_stops),
         ("sample restart", ("sample", "restart"), bench_restarts)]
cross_checked = {}
for name, key, figures_of_bench in cross:
    cross_checked[name] = len(figures_of_bench)
    for time, cycles in figures_of_bench:
        event = monitor_event(key, time)
        if event is None or event[2] != cycles:
            failures.append(f"the bench measured a {name} at {time} ns as {cycles} cycles, the monitor "
                            f"{event[2] if event else 'not at all'}")
if not bench_core or not bench_smp_stops or not bench_restarts:
    failures.append("the bench's own stop and restart figures are missing")

# Each random sample stop and restart is also probed at the ports at the limits.
if len(stop_probes) < EVENTS_MIN or stop_probes.keys() != restart_probes.keys():
    failures.append(f"sample: {len(stop_probes)} stops and {len(restart_probes)} restarts probed")
for number, (edge, probes) in sorted(stop_probes.items()):
    if edge != STOP_LIMIT + 1 or probes < 1:
        failures.append(f"sample stop {number} probed from edge {edge} with {probes} samples")
for number, edge in sorted(restart_probes.items()):
    if edge != RESTART_LIMIT:
        failures.append(f"sample restart {number} probed at edge {edge}")
if sum(probe_checks) != len(stop_probes):
    failures.append(f"the crossing checks confirm {sum(probe_checks)} probed sample events of {len(stop_probes)}")

# Totals
core_cycles = None
if len(totals) != 1:
    failures.append(f"{len(totals)} lines with the stop counts and core cycles, expected 1")
else:
    core_cycles = int(totals[0]["cycles"])
    if core_cycles >= args.core_cycles_below:
        (misses if args.length_miss else failures).append(
            f"{core_cycles} core cycles, limit below {args.core_cycles_below}")
    if int(totals[0]["core"]) != len(bench_core) + len(core_hidden):
        failures.append(f"the bench counted {totals[0]['core']} core stops, its lines show "
                        f"{len(bench_core) + len(core_hidden)}")
    if int(totals[0]["core"]) > len(monitor[("core", "stop")]):
        failures.append(f"the bench made {totals[0]['core']} core stops, the monitor saw "
                        f"{len(monitor[('core', 'stop')])}")
    if int(totals[0]["smp"]) > len(monitor[("sample", "stop")]):
        failures.append(f"the bench made {totals[0]['smp']} sample stops, the monitor saw "
                        f"{len(monitor[('sample', 'stop')])}")

all_stops = [cycles for _, cycles in bench_smp_stops] + [cycles for _, cycles in bench_core.values()]
all_restarts = [cycles for _, cycles in bench_restarts]
for name, values in (("stop_cycles", all_stops), ("restart_cycles", all_restarts)):
    if name not in figures or not values or figures[name] != max(values):
        failures.append(f"FIGURE {name} {figures.get(name)} against the worst bench line {max(values, default=None)}")


# Record
def histogram(values):
    return " ".join(f"{value}:{count}" for value, count in sorted(Counter(values).items()))


rows = []
for name, key, limit, counted in classes:
    values = [cycles for _, cycles in monitor[key].values()]
    rows.append((name, len(values), max(values) if values else "",
                 f"{sum(values) / len(values):.2f}" if values else "", limit if limit is not None else "none",
                 histogram(values)))
worst_by_class = {row[0]: row[2] for row in rows}


def worst_of(*names):
    values = [worst_by_class[name] for name in names if worst_by_class.get(name) != ""]
    if not values:
        sys.exit(f"STOP RECORD FAIL no events of {' or '.join(names)}")
    return max(values)


with open(out / "stop_record.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["class", "events", "worst", "mean", "limit", "histogram"])
    writer.writerows(rows)

verdict = "STOP RECORD FAIL" if failures else "STOP RECORD PASS"
hidden = len(core_hidden)
summary = [
    f"Generated by make stop-record (tests/stops/stop_record.py) at commit {commit}; do not edit.",
    "",
    f"Stop and restart record of the bench run {run_name}, seed {seed}, "
    + (f"core period {period} ns, " if period != design_period else "")
    + f"{core_cycles} core cycles (limit below {args.core_cycles_below}).",
    "",
    f"{'class':16} {'events':>6} {'worst':>6} {'mean':>6} {'limit':>6}  histogram (cycles:events)",
    *[f"{name:16} {count:>6} {worst:>6} {mean:>6} {limit:>6}  {bins}" for name, count, worst, mean, limit, bins in rows],
    "",
    "Each figure is counted in edges of the domain's own clock after the ring edge at which the "
    "domain's stop or reset bit of CTRL changes. A stop counts up to and including the last edge "
    "that passes the root gate. A restart gives the number of the first edge that passes the gate "
    "with the domain's logic out of reset, which in the sample domain is the first edge that takes "
    "a valid sample. The specification sets no limit on a core restart, so that class is listed only.",
    "",
    "Every event is measured by a monitor on each root gate (tests/stops/stop_monitor.sv). The "
    "wrapper top tests/stops/stop_record_top.sv places it beside the unchanged bench and reaches "
    "CTRL, the gated clocks and the logic resets through hierarchical references into the RTL "
    f"instance. This includes the {hidden} core stops made while a dwell runs, which the bench "
    "cannot measure at the ports. The monitor also fails the run on an edge that passes a closed "
    "gate, an edge suppressed while the domain runs or a gated edge without an ungated one.",
    "",
    "The bench's own figures must equal the monitor's for the same events, which holds for the "
    f"{cross_checked['core stop']} idle core stops that it measures from dwell_busy and for the "
    f"sample stops ({cross_checked['sample stop']}) and restarts ({cross_checked['sample restart']}) "
    "that it measures from the crossing counters. Each of "
    f"the {len(stop_probes)} random sample stops is also probed at the ports from edge {STOP_LIMIT + 1} "
    f"and its restart at edge {RESTART_LIMIT}, and the crossing checks confirm every probe.",
    "",
    "The seed is the bench's own, which sets the phase of the core clock. The phases of the ring "
    "and sample clocks and the random waits between events follow the simulator's seed, which the "
    "make include fixes. The simulation has no metastability, so every synchronizer resolves at its "
    "first edge and each event shows the shortest figure. A request that changes too close to an "
    "edge takes one edge more, which no run here shows. A stop or a restart passes one synchronizer, "
    "the stop request's, so with one edge added the worst stop here becomes "
    f"{worst_of('core stop', 'sample stop') + 1} against {STOP_LIMIT} and the worst sample restart "
    f"{worst_of('sample restart') + 1} against {RESTART_LIMIT}. A sample restart that releases a soft "
    "reset passes the logic reset synchronizer as well, which gives 8 against 8 (Interface, Stop and "
    "restart figures).",
    "",
    "The record was seen to fail on bad inputs. With --stop-limit 2 on the log of a passing run it "
    "reports every stop at 3 cycles as over the limit. With a copy of the RTL whose root gates take "
    "their enable one flop later, every stop shows 4 cycles and every restart 5, and the record fails "
    "because the bench still measures 3 for the idle core stops from dwell_busy. A copy whose core "
    "gate passes one edge in 64 while stopped and drops one in 64 while running fails on the "
    "monitor's errors, and so does a gate without its latch whose enable comes straight from the "
    "ring, although the bench passes with both.",
    "",
    *misses,
    *failures,
    verdict + (" with listed misses" if misses and not failures else ""),
]
(out / "stop_record.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if failures else 0)
