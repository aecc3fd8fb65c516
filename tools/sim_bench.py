#!/usr/bin/env python3
"""Runs every bench run of design.json in the simulator, four-state, and stops at the first failure.
With --verilator the bench is built once in Verilator, two-state as the sign-off builds it, and
every run is reported. With --extra the four-state runs add checker sources, and every run is
reported, with its log in --logs."""
import argparse
import glob
import re
import json
import os
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Run the bench runs of design.json.")
parser.add_argument("--period", type=float, help="core clock period in ns (default: design.json's)")
parser.add_argument("--verilator", metavar="DIR", help="build the bench in Verilator in DIR and run every run")
parser.add_argument("--threads", type=int, default=4, help="build threads for Verilator")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one Verilator run")
parser.add_argument("--extra", action="append", default=[], metavar="FILE",
                    help="checker source added to every four-state run; every run is then reported")
parser.add_argument("--logs", metavar="DIR", help="folder for the logs of the four-state runs with --extra")
parser.add_argument("--sim-threads", type=int, default=2, help="threads of one four-state run with --extra")
parser.add_argument("--rtl", metavar="DIR", help="take the design's sources from DIR, such as a patched copy")
parser.add_argument("--listed-miss", action="append", default=[], metavar="RUN:PATTERN",
                    help="a run that must fail, and only on MISMATCH lines that match PATTERN")
parser.add_argument("--after-verdict", metavar="PATTERN",
                    help="lines that the checkers print when the run ends, after the verdict, which are "
                         "left out when the verdict line is looked for")
args = parser.parse_args()

design = json.load(open("design.json"))
bench = design["bench"]
if not bench:
    sys.exit("design.json has no bench")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
models += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*P_core_behavioral_bm_bist*.v")))
models += sorted(glob.glob("tb/cells/*.v"))
files = [os.path.join(args.rtl, os.path.basename(name)) for name in design["files"]] if args.rtl else design["files"]
sources = files + models + bench["files"]
period = args.period if args.period is not None else design["clocks"][0]["period_ns"]
timescale = bench.get("timescale") or "1ns/1ps"


# Four-state runs with checkers: a run passes if it exits cleanly with BENCH PASS last and no error
# line, and every run is reported.
if args.extra and not args.verilator:
    logs = Path(args.logs or "build/checks")
    logs.mkdir(parents=True, exist_ok=True)
    misses = dict(item.split(":", 1) for item in args.listed_miss)
    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in bench["plusargs"]]
    unknown = set(misses) - set(names)
    if unknown:
        sys.exit(f"listed misses name no bench run: {' '.join(sorted(unknown))}")
    failed = []
    for plusargs, name in zip(bench["plusargs"], names):
        command = ["poppy", "sim", "-nospecify", "--threads", str(args.sim_threads),
                   "--build-threads", str(args.sim_threads), "--timescale", timescale, "--top", bench["top"],
                   "--seed", "1", *sources, *args.extra, *plusargs.split(), f"+period_ns={period}"]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (logs / f"{name}.log").write_text(run.stdout)
        lines = [line.strip() for line in run.stdout.splitlines() if line.strip()]
        if args.after_verdict:
            lines = [line for line in lines if not re.search(args.after_verdict, line)]
        errors = [line for line in lines if line.startswith("ERROR") or "error:" in line or "BENCH FAIL" in line]
        if name in misses:
            # A listed miss must still fail, and only on its listed cause.
            if lines and lines[-1] == "BENCH PASS" and errors and all(re.search(misses[name], line) for line in errors):
                print(f"MISS {name}, listed: {errors[0]}", flush=True)
                continue
            print(f"FAIL {name} is a listed miss but did not fail on its cause alone "
                  f"(exit {run.returncode}, see {logs / (name + '.log')})", flush=True)
        elif run.returncode == 0 and lines and lines[-1] == "BENCH PASS" and not errors:
            print(f"PASS {name}", flush=True)
            continue
        else:
            print(f"FAIL {name} (exit {run.returncode}, see {logs / (name + '.log')})", flush=True)
        failed.append(name)
        for line in errors[:5]:
            print(f"    {line}")
    print(f"{len(names) - len(failed) - len(misses)} passed, {len(misses)} listed misses, {len(failed)} failed")
    sys.exit(1 if failed else 0)

if not args.verilator:
    for plusargs in bench["plusargs"]:
        # The SRAM models' timing checks mean nothing in a simulation without delays.
        command = ["poppy", "sim", "-nospecify", "--timescale", timescale, "--top", bench["top"],
                   "--seed", "1", *sources, *plusargs.split(), f"+period_ns={period}"]
        print(" ".join(command[:7]), "...", plusargs, flush=True)
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(run.stdout, end="")
        lines = [line for line in run.stdout.splitlines() if line.strip()]
        if run.returncode or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in run.stdout:
            sys.exit(f"bench run {plusargs} failed")
    sys.exit(0)

# Verilator build, once for all runs
work = Path(args.verilator)
work.mkdir(parents=True, exist_ok=True)
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", timescale, "-j", str(args.threads),
         "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench", *sources]
print(f"building {bench['top']} in {work}", flush=True)
made = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(work / "build.log").write_text(made.stdout)
if made.returncode:
    print(made.stdout[-3000:])
    sys.exit(f"the bench did not build, see {work / 'build.log'}")

# Every run, from the project's root, with the period last. A run passes as in the sign-off: its last
# line is BENCH PASS, and there is no BENCH FAIL, error, failed assertion or crash. Verilator's own
# lines after $finish begin with a dash and are left out.
def passed(returncode, text):
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return (returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
            and "%Error" not in text and "Assertion failed" not in text)


# A listed miss runs on past its first error, so that every mismatch shows. It passes the target
# only if it fails, and only with mismatches of its listed cause.
misses = dict(item.split(":", 1) for item in args.listed_miss)
names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in bench["plusargs"]]
unknown = set(misses) - set(names)
if unknown:
    sys.exit(f"listed misses name no bench run: {' '.join(sorted(unknown))}")

failed = []
for plusargs, name in zip(bench["plusargs"], names):
    log = work / f"{name}.log"
    command = [str(work / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"]
    if name in misses:
        command.append("+verilator+error+limit+100")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        returncode, text = run.returncode, run.stdout
    except subprocess.TimeoutExpired as expired:
        returncode = "timeout"
        text = (expired.stdout or b"").decode(errors="replace") + f"\nno end after {args.timeout} s\n"
    log.write_text(text)
    fails = [line.strip() for line in text.splitlines() if "FAIL" in line or "%Error" in line or "MISMATCH" in line]
    if name in misses:
        mismatches = [line for line in fails if "MISMATCH" in line]
        others = [line for line in fails if "MISMATCH" not in line and "BENCH FAIL" not in line
                  and "Assertion failed" not in line and "Verilog $stop" not in line]
        if (not passed(returncode, text) and returncode != "timeout" and mismatches and not others
                and all(re.search(misses[name], line) for line in mismatches)):
            print(f"MISS {name} at {period} ns, listed: {mismatches[0]}", flush=True)
            continue
        failed.append(name)
        print(f"FAIL {name} at {period} ns is a listed miss but did not fail on its cause alone "
              f"(exit {returncode}, see {log})", flush=True)
    elif passed(returncode, text):
        print(f"PASS {name} at {period} ns", flush=True)
        continue
    else:
        failed.append(name)
        print(f"FAIL {name} at {period} ns (exit {returncode}, see {log})", flush=True)
    for line in fails[:5]:
        print(f"    {line}")
print(f"{len(names) - len(failed) - len(misses)} passed, {len(misses)} listed misses, {len(failed)} failed")
sys.exit(1 if failed else 0)
