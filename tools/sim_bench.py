#!/usr/bin/env python3
"""Runs every bench run of design.json in the simulator, four-state, and stops at the first failure."""
import glob
import json
import os
import subprocess
import sys

design = json.load(open("design.json"))
bench = design["bench"]
if not bench:
    sys.exit("design.json has no bench")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [os.path.join(sram, f"{macro}.v") for macro in design["macros"]]
models += sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*P_core_behavioral_bm_bist*.v")))
models += sorted(glob.glob("tb/cells/*.v"))
sources = design["files"] + models + bench["files"]
period = design["clocks"][0]["period_ns"]
for plusargs in bench["plusargs"]:
    # The SRAM models' timing checks mean nothing in a simulation without delays.
    command = ["poppy", "sim", "-nospecify", "--timescale", bench.get("timescale") or "1ns/1ps", "--top", bench["top"],
               "--seed", "1", *sources, *plusargs.split(), f"+period_ns={period}"]
    print(" ".join(command[:7]), "...", plusargs, flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    if run.returncode or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in run.stdout:
        sys.exit(f"bench run {plusargs} failed")
