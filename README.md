# Moers-DMS

Moers-DMS is the TD-SCDMA DwPTS and midamble scanner of a drive-test receiver
chip, in IHP SG13G2 at 120 MHz. For each dwell it searches one subframe for the
32 SYNC-DL codes at every half-chip lag, keeps the eight strongest, captures
the TS0 midamble of a later subframe and solves the joint least-squares 16-tap
responses of up to eight co-channel cells by Gauss-Seidel passes of FFT-based
deconvolution. The host reads the results over a daisy-chained control ring.
The block is flat, with nine SRAMs, three asynchronous clocks with root stop
gates on the core and sample domains, full scan and an L-shaped outline. The
specification is in doc/, starting with the *Plan*, and the *Integration
notes* there serve the chip team.

![Floorplan of run R4: the L outline with its notch, the nine SRAMs and the regions of the units' registers](runs/floorplan.png)

The block signs off, and this is release 1.0. `make signoff` from a clean
checkout of commit 69749e6 built the layout of run R4 and ended in SIGNOFF
PASS in both modes at the slow, typical and fast corners, with the frozen
outline held as a goal (run record *Sign-off of run R4*), and the project's
own checks passed in the same run. Both numbered requirements hold: recovery
and removal close on every asynchronous reset endpoint in both modes at both
corners, and the stop and restart record, which measures every event, stays
within 6 and 8 cycles. The release run of the sign-off command at the same
commit also ended in SIGNOFF PASS and held no bar open.

The block has 74,752 cells after synthesis, against the requirements' estimate
of about 31,000. The estimate counted the storage of the correlator (window,
code store, segment registers, accumulators and result bank, about 7,300
bits with a load or rotate multiplexer in front of each) at about one cell a
bit, and it left out the estimator's Levinson-Trench recursion. No value of
`LANES` comes near 31,000, so the plan's size was corrected to the first
synthesis rather than the design (*Plan*, Size from the first
synthesis). Nothing was cut or added to move the count.

The RTL is frozen at commit 489172c, with the outline of the *Plan*
(2,720 x 1,720 um less the 480 x 520 um notch in the northeast corner). The
changes since then are to the testbench, constraints and layout scripts. An
RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, 3% uncertainty, 5% derates | +0.998 ns worst slack, all three clocks | R4 sign-off |
| Hold, both modes, fast corner | 0.05 ns uncertainty | +0.072 ns | R4 sign-off |
| Scan shift, all clocks | 40 ns | +12.66 ns setup | R4 sign-off |
| Recovery and removal, both modes (requirement 1) | met at every corner | func +2.270 ns recovery (slow), +0.231 ns removal (fast); shift +23.5 ns, +8.0 ns | R4 sign-off |
| Insertion, core and sample, root gate included | 2.7 ns | core 1.765 ns, sample 1.114 ns (slow) | R4 clock report |
| Skew in each domain, macro clock pins included | 0.6 ns | core 0.447, sample 0.293, ring 0.334 ns (slow) | R4 clock report |
| Static IR drop per rail | 3% | 0.113% (1.35 mV), estimate on typical SRAM views | R4 sign-off |
| Frozen outline, die area | at most 4,678,400 um2 (2,720 x 1,720 um box), notch 480 x 520 um | 4,678,400 um2, notch held | R4 sign-off, floorplan check |
| Starting utilization over the L | 53% | 51.8% (53.1% by synthesis) | R4 floorplan check |
| Cells | about 31,000, an estimate (locked ceiling 62,000) | 74,752 after synthesis at LANES 8, a stated deviation, size check passes | R4 sign-off |
| Estimate, eight cells, four passes | 56,000 cycles | 52,906 cycles | R4 bench workload |
| Stop within (requirement 2) | 6 cycles | worst 3 (125 core and 102 sample stops, every one measured) | stop record |
| Restarted sample domain accepts within (requirement 2) | 8 cycles | worst 4 (102 restarts measured), 6 after a soft reset release | stop record, bench |
| 100 random stops and restarts a domain, under 50,000 core cycles | no lost or duplicated word, no unknown output | pass in 48,189 core cycles | bench stop_restart |
| Reset release latencies | Interface, Reset release | checked exactly at every port | bench soft_resets, dwell_port |
| Scan chains | ten, none mixing domains | all ten shift (1,555 x 7, 1,550, 399, 1,162 flops) | R4 scan shift |
| Coverage, lines and branches | 90% | 99.2%, 98.1% | R4 sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | R4 sign-off |
| Planted faults of this design | each caught | 5 of 5 | R4 sign-off |
| DRC, LVS, antennas | clean | 0, pass, 0 | R4 sign-off |
| Power on the workload |  | 98.0 mW, estimate on typical SRAM views | R4 sign-off |

Sign-off figures come from the whole sign-off run of `make signoff` at commit
69749e6 on the R4 layout, recorded in runs/signoff.csv and in the run record
*Sign-off of run R4*. Clock, scan, floorplan and hand-off figures come from
the project's own scripts in the same run.

## Release 1.0

Release 1.0 is commit 69749e6. It delivers the block as chip integration
receives it: the merged GDS, an abstract with the L outline and the TopMetal2
supply straps as pins, netlists with and without physical cells, SPEF and
timing models at the slow and fast corners, and both modes' constraints
without the sign-off's helper. `make finish handoff` builds them from a
clean checkout into build/handoff in about ten minutes and reads each one
back against the routed layout, the RTL and timing of the netlist. The
*Integration notes* give the outline, pins, supply, clocks, resets, boot,
protocols, scan, exceptions, power and the estimator's accuracy, and the stop
and restart record (runs/stop_record.txt, generated by `make stop-record`)
goes with them.

Since the sign-off of R3:

- the crossing bounds start at the registers that launch each crossing, which
  took the excepted endpoints from 43,306 to 18,198,
- the reset release latencies are specified and checked exactly at the ports,
- the stop and restart record measures every event at the root gates,
- five faults of this design are planted for the sign-off, and each is caught,
- the clock report times each corner on its own parasitics,
- the routed ECO mends the router's last violations.

The release run (`signoff run signoff/moers_dms.toml --release`, 36 minutes
on 6 threads, in the clean checkout of 69749e6 on its R4 build) ended in
`SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels`
and held no bar open. At a release of over 10,000 cells it leaves the kit's
extra DRC rules out and ran 590 rules. The run of `make signoff` ran all 862
and passed them. Neither run checked metal density.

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
minutes on 8 threads), runs our own checks (`make own-checks`), builds and
reads back the hand-off views, runs the whole sign-off command, whose report
stays in build/signoff, and last compares the delivered constraints with that
run. Our own checks cover what the sign-off command does not measure in this
form:

| Target | What it checks |
|---|---|
| `make check-floorplan` | starting utilization over the L, keep-outs, pin sides, macro orientation, scan chains and the scan enable's structure |
| `make clock-report` | insertion (2.7 ns, core and sample) and skew (0.6 ns, every domain, macro clock pins included) at both corners, each on its own parasitics |
| `make scan-sim` | ones, zeros and a random stream through all ten chains of the routed netlist |
| `make xcheck` | no output of the RTL is unknown after reset, in a four-state simulation |
| `make stop-record` | requirement 2: every stop and restart of both domains of the bench's stop_restart run, measured at the root gates |
| `make handoff` | the views, read back: abstract against the routed DEF, netlist ports against the RTL, parasitics and timing models against timing of the netlist |
| `make delivered-sdc-check` | each delivered SDC, without the helper, gives the sign-off's worst setup and hold within 5 ps, both modes, both corners |

Each was seen to fail on a bad input (run record *Own checks and how each was
seen to fail*). Other targets: `make vectors` regenerates the bench vectors
from the model, `make cells` counts cells by unit, `make place`, `make cts`, `make route` and `make finish`
stop after a stage, and `make floorplan-picture` and `make layout-picture`
draw the layout. Each stage starts again from the last database whose inputs
are unchanged in content.

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Yosys, OpenROAD, OpenSTA and KLayout. The tools used for synthesis,
layout, simulation and equivalence, with their versions and the steps each
one runs, are listed in the tools' README in tools/.

## Open items and known weaknesses

- The cell count is 74,752 against the requirements' estimate of about
  31,000, as stated above. The sign-off's size check passes against its
  ceiling.
- Two control mutants of the sign-off draw survive the bench, although the
  mutant bars pass (30 of 30, 18 of 20). A change of the estimator's
  push_write in a state where the FFT engine does not read it, and a reload of the passes register while
  the estimator is idle, which only est_start leaves, appear unobservable at
  the ports.
- A bypass of the sample control reset synchronizer cannot be seen at the
  ports in a simulation without delays, and the core status synchronizer
  into the ring is checked on one side only. Recovery and removal timing
  cover the first.
- The bench passes with a core root gate that leaks or lags an edge. The stop
  record's monitors on the root gates catch those. The bench seed moves only
  the core clock's phase, and without metastability every event shows the
  shortest figure.
- With eight cells the estimator's taps are not near the least-squares taps
  after four passes (0.88 of their norm at 20 dB, *Integration notes*), and
  EST_CTRL allows seven passes at most. That is no loss of accuracy. Eight
  cells of 16 taps make the joint system square, so the least-squares taps
  amplify the noise and lie 2.85 of the channel's norm from the channel at
  20 dB, while four passes give 0.355. A host should take 0.355 as the
  accuracy of an eight-cell estimate.
- The crossing buffer's read enable and u_mid's address pass through a few
  gates between flops and the macro pins, where the plan asks for flops alone.
  Timing is met with them.
- The timing models carry the derates in their checks and keep 23 arcs that the
  constraints except, which makes them stricter. Power and static IR drop rest
  on the SRAMs' typical views and are estimates.
- Metal density was not checked. The sign-off runs leave it out, as their
  reports say, and the flow's fill has not been measured against the kit's
  density rules.
- Global routing ends with a small overflow against the adjusted capacity, all
  edges with free tracks, and detailed routing is clean (run record *First
  routed design (run R1)*, Where the overflow of R3 lies).
