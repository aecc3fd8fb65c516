# Moers-DMS

Moers-DMS is the TD-SCDMA DwPTS and midamble scanner of a drive-test receiver
chip, in IHP SG13G2 at 120 MHz. For each dwell it searches one subframe for the
32 SYNC-DL codes at every half-chip lag, keeps the eight strongest, captures
the TS0 midamble of a later subframe and solves the joint least-squares 16-tap
responses of up to eight co-channel cells by Gauss-Seidel passes of FFT-based
deconvolution. The host reads the results over a daisy-chained control ring.
The block is flat, with nine SRAMs, three asynchronous clocks with root stop
gates on the core and sample domains, full scan and an L-shaped outline. The
specification is in doc/ (start with doc/plan.rst).

![Routed design with its signal wiring, run R3](runs/layout.png)

The block signs off. The whole sign-off run on the routed layout of run R3
ends in SIGNOFF PASS in both modes at the slow, typical and fast corners, at
commit d7e9c7b (runs/signoff_r3.rst), and the project's own checks pass on the same layout.
Both numbered requirements hold: recovery and removal close on every
asynchronous reset endpoint in both modes at both corners, and the stop and
restart record stays within 6 and 8 cycles. One target of the requirements is
missed: the block has 74,675 cells against about 31,000, which stands in
signoff/pending.

The RTL is frozen at commit 489172c, with the outline of doc/plan.rst
(2,720 x 1,720 um less the 480 x 520 um notch in the northeast corner). An
RTL change after the freeze needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, 3% uncertainty, 5% derates | +1.054 ns worst slack, all three clocks | R3 sign-off |
| Hold, both modes, fast corner | 0.05 ns uncertainty | +0.078 ns | R3 sign-off |
| Scan shift, all clocks | 40 ns | +12.91 ns setup | R3 sign-off |
| Recovery and removal, both modes (requirement 1) | met at every corner | func +3.070 ns recovery (slow), +0.253 ns removal (fast); shift +21.9 ns, +8.0 ns | R3 sign-off |
| Insertion, core and sample, root gate included | 2.7 ns | core 1.857 ns, sample 1.305 ns (slow) | R3 clock report |
| Skew in each domain, macro clock pins included | 0.6 ns | core 0.456, sample 0.327, ring 0.306 ns (slow) | R3 clock report |
| Static IR drop per rail | 3% | 0.090% (1.08 mV) | R3 sign-off |
| Starting utilization over the L | 53% | 51.7% (53.1% by synthesis) | R3 floorplan check |
| Cells | about 31,000 | 74,675 (70,036 without buffers), LANES 8; missed | S2 |
| Estimate, eight cells, four passes | 56,000 cycles | 52,906 cycles | bench workload |
| Stop within (requirement 2) | 6 cycles | worst 3 (100 core stops measured, 100 sample stops probed) | stop record |
| Restarted sample domain accepts within (requirement 2) | 8 cycles | 4, or 6 after a reset release; 100 restarts probed at edge 8 | stop record, bench |
| 100 random stops and restarts a domain, under 50,000 core cycles | no lost or duplicated word, no unknown output | pass in 48,189 core cycles | bench stop_restart |
| Scan chains | ten, none mixing domains | all ten shift (1,555 x 7, 1,550, 399, 1,162 flops) | R3 scan shift |
| Coverage, lines and branches | 90% | 99.2%, 98.1% | R3 sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | R3 sign-off |
| DRC, LVS, antennas | clean | 0, pass, 0 | R3 sign-off |
| Power on the workload | | 90.8 mW | R3 sign-off |

Sign-off figures come from the whole sign-off run on the R3 layout at commit
d7e9c7b (SIGNOFF PASS, 30 checks passed, lock and record among them),
recorded in runs/signoff.csv and runs/signoff_r3.rst. Clock, scan and
floorplan figures come from the project's own scripts on the same layout.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, the unit benches, the four-state reset check, the
stop and restart record, the sign-off checks that need only the sources (lock,
design, the twelve bench runs, coverage and mutants), the flow through global
placement with its checks (unconstrained endpoints, unmatched constraints,
macros, supplies, floorplan and scan targets), an equivalence proof of that
netlist against the RTL, and the early constraint check.

`make signoff` builds the design from a clean checkout to GDS (about three
minutes on 8 threads), runs our own checks (`make own-checks`), builds the
hand-off views and runs the whole sign-off command, whose report stays in
build/signoff. Our own checks cover what the sign-off command does not
measure in this form:

| Target | What it checks |
|---|---|
| `make check-floorplan` | starting utilization over the L, keep-outs, pin sides, macro orientation, scan chains and the scan enable's structure |
| `make clock-report` | insertion (2.7 ns, core and sample) and skew (0.6 ns, every domain, macro clock pins included) from the routed layout at both corners |
| `make scan-sim` | ones, zeros and a random stream through all ten chains of the routed netlist |
| `make xcheck` | no output of the RTL is unknown after reset, in a four-state simulation |
| `make stop-record` | the stop and restart record of requirement 2, from the bench's stop_restart run |

Other targets: `make handoff` writes the hand-off views (GDS, LEF, Liberty
and SPEF at the slow and fast corners, netlist, both modes' constraints) into
build/handoff, `make vectors` regenerates the bench vectors from the model,
`make place`, `make cts`, `make route` and `make finish` stop after a stage,
and `make layout-picture` draws the routed design. Each stage starts again
from the last database whose inputs are unchanged in content.

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Yosys, OpenROAD and OpenSTA. The tools used for synthesis, layout,
simulation and equivalence, with their versions and the steps each one runs,
are listed in tools/README.rst.

## Known weaknesses

- The cell count is more than twice the requirement's 31,000 (runs/synthesis.rst).
  It stands in signoff/pending.
- Three control mutants of the sign-off draw survive the bench (the mutant
  bars pass). A change of the estimator's push_write in states where the FFT
  engine does not look at it, and a reload of the passes register on an
  est_start that only comes while the estimator is idle, appear unobservable.
  The bypass of the core control reset synchronizer shows only in timing,
  which zero-delay simulation cannot show, and recovery and removal cover it.
- The crossing buffer's read enable and u_mid's address pass through a few
  gates between flops and the macro pins, where the plan asks for flops alone.
  Timing is met with them.
- The estimator's passes approach the least-squares fit, but after four passes
  the taps are not yet close to the least-squares taps (doc/design_review.rst).
- The clock report and the hand-off SPEF use the platform's single extraction
  model at both corners, so only the cells differ between corners there. The
  sign-off command scales wire capacitance by 1.12 and 0.88 for its corners.
- The SRAM clocks arrive 0.27 to 0.34 ns before the mean register arrival at
  the slow corner. The plan allows about 0.3 ns, and two macros are a few
  tens of picoseconds past it, inside the 0.6 ns skew.
