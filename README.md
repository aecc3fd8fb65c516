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

![Floorplan of run R6: the L outline with its notch, the nine SRAMs and the regions of the units' registers](runs/floorplan.png)

The block signs off, and this is release 1.2. It keeps the function, ports,
clocks and cycle counts of release 1.1 and moves the block into a smaller L,
sized at 53% starting utilization for the gated netlist.
`make signoff` from a clean checkout of commit c559d3d built the layout of run
R6 and ended in SIGNOFF PASS in both modes at the slow, typical and fast
corners, with the outline goals and the power goal held (run record
*Sign-off of run R6*), and the project's own checks passed in the same run.
Both numbered requirements hold: recovery and removal close on every
asynchronous reset endpoint in both modes at both corners, and the stop and
restart record, which measures every event, stays within 6 and 8 cycles. The
release run of the sign-off command at the same commit also ended in SIGNOFF
PASS and held no bar open.

The block has 53,564 cells after synthesis, against the requirements'
estimate of about 31,000 (74,752 at release 1.0). The estimate counted the
storage of the correlator (window, code store, segment registers,
accumulators and result bank, about 7,300 bits) at about one cell a bit, and
it left out the estimator's Levinson-Trench recursion. The local clock gates
of release 1.1 removed the feedback multiplexer in front of each bit of the
gated banks, about 21,000 cells (run record *First synthesis*, Local clock
gates). No value of `LANES` comes near 31,000, so the plan's size follows the
synthesis rather than the design (*Plan*, Size from the first synthesis).
Nothing was cut or added to move the count.

The outline of release 1.2 is a 2,720 x 1,566 um box less the 480 x 520 um
notch in the northeast corner (*Plan*, Outline). Its L holds the cells after
the scan swap and the nine SRAMs at 53.1% at the floorplan. Releases 1.0 and
1.1 had a 2,720 x 1,720 um box, so a chip floorplan built for them must change
for 1.2 (*Integration notes*, Outline). The RTL was frozen at commit 489172c,
the freeze was lifted for the local clock gates of release 1.1, and release
1.2 changes only the enables of five of those gates. An RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, 3% uncertainty, 5% derates | +0.898 ns worst slack, all three clocks | R6 sign-off |
| Hold, both modes, fast corner | 0.05 ns uncertainty | +0.069 ns | R6 sign-off |
| Scan shift, all clocks | 40 ns | +12.53 ns setup | R6 sign-off |
| Recovery and removal, both modes (requirement 1) | met at every corner | func +2.047 ns recovery (slow), +0.186 ns removal (fast); shift +23.3 ns, +8.0 ns | R6 sign-off |
| Insertion, core and sample, root gate included | 2.7 ns | core 2.014 ns, sample 1.445 ns (slow) | R6 clock report |
| Skew in each domain, macro clock pins included | 0.6 ns | core 0.361, sample 0.229, ring 0.231 ns (slow) | R6 clock report |
| Static IR drop per rail | 3% | 0.051% VDD (0.62 mV), 0.061% VSS (0.73 mV), estimate on typical SRAM views | R6 sign-off |
| Power on the workload (goal of release 1.1) | at most 60 mW | 24.2 mW (98.0 mW at 1.0), estimate on typical SRAM views | R6 sign-off |
| Outline of release 1.2, die area (own goal) | at most 4,259,520 um2 (2,720 x 1,566 um box), notch 480 x 520 um | 4,259,520 um2, notch held | R6 sign-off, floorplan check |
| Frozen outline of the limits, die area | at most 4,678,400 um2 | 4,259,520 um2 | R6 sign-off |
| Starting utilization over the L | 53% | 53.1% at the floorplan | R6 floorplan check |
| Cells | about 31,000, an estimate (locked ceiling 62,000) | 53,564 after synthesis at LANES 8, a stated deviation, size check passes | R6 sign-off |
| Estimate, eight cells, four passes | 56,000 cycles | 52,906 cycles | R6 bench workload |
| Stop within (requirement 2) | 6 cycles | worst 3 (125 core and 102 sample stops, every one measured) | stop record |
| Restarted sample domain accepts within (requirement 2) | 8 cycles | worst 4 (102 restarts measured), 6 after a soft reset release | stop record, bench |
| 100 random stops and restarts a domain, under 50,000 core cycles | no lost or duplicated word, no unknown output | pass in 48,267 core cycles | bench stop_restart |
| Reset release latencies | Interface, Reset release | checked exactly at every port | bench soft_resets, dwell_port |
| Scan chains | ten, none mixing domains, local gates open in shift | all ten shift (1,555 x 7, 1,550, 399, 1,162 flops) | R6 scan shift |
| Coverage, lines and branches | 90% | 97.5%, 94.1% | R6 sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30 (one proved equivalent, one set aside and redrawn), 19 of 20 | R6 sign-off |
| Planted faults of this design | each caught | 5 of 5 | R6 sign-off |
| DRC with the density rules, LVS, antennas | clean | 0 (862 rules and the density rules), pass, 0 | R6 sign-off |

Sign-off figures come from the whole sign-off run of `make signoff` at commit
c559d3d on the R6 layout, which wrote runs/signoff.csv with `--record`, and
from the run record *Sign-off of run R6*. Clock, scan, floorplan, stop and
fill figures come from the project's own scripts in the same run.

## Release 1.2

Release 1.2 is commit c559d3d. It keeps the function, ports, modes, clocks,
cycle counts and testbench of release 1.1 and changes:

- The outline is a 2,720 x 1,566 um box with the same 480 x 520 um notch
  (4,009,920 um2 of L against 4,428,800), sized at 53% starting utilization
  on the gated netlist. Three boxes of equal area went through the flow; the
  one that keeps the width and takes the height out of the west SRAM stack's
  bands had the least routing overflow and skew and the only clean density
  run (run record *Outline of release 1.2*). The settings hold only the
  box's width and height, and every script takes its positions from the
  database. A chip floorplan built for 1.0 or 1.1 must change: the block is
  154 um lower, and the notch's inner corner and the sample and ring pins
  moved down with it.
- The gates of `SEARCH_LEN`, `SUBFRAME_LEN`, `CAP_OFFSET`, the estimator
  limits and `AGC_BLOCK` also open in reset. A reset held low from time zero
  has no falling edge in a two-state simulator, so the sign-off's runs of the
  bench had started these registers at zero (design review Q1).
- The metal fill no longer skips free strips too small for its first shape;
  on the new outline that had left the Metal1 window at the notch's corner at
  24.88% against 25% (Q4).
- `make fill-timing`, part of `make signoff`, times the layout with its metal
  fill. No extractor that the sign-off uses sees fill, so it extracts the
  fill as grounded metal (a bound) and with the router's extraction as
  floating metal (an estimate) (run record *Metal fill in extraction and
  timing*).
- The 66 branches that the locked bench left unreached in R5 are listed by
  unit with their reasons, and unit benches reach and check 59 of them (run
  record *Branch coverage after the local clock gates*). On R6 the bench
  leaves 67: the search with a zero `SEARCH_LEN`, which only the missing
  reset of Q1 had reached, is unreached again. Every unit bench now runs in
  Verilator as well (`make unit-verilator`, in CI).
  The estimator's bench had failed there because of how it drove its inputs,
  not because of a race in the RTL (run record *Unit benches in Verilator*).
- runs/signoff.csv is written by the release's own clean-checkout run.

The release run (`signoff run signoff/moers_dms.toml --release`, 30 minutes
on 6 threads, in the clean checkout of c559d3d on its R6 build, with the
runs/signoff.csv that the clean run had written) ended in
`SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels`
and held no bar open; its record check compared 18 figures with that file.
At a release of over 10,000 cells it leaves the kit's extra DRC rules out;
the run of `make signoff` ran them with the density rules and passed.

## Release 1.1

Release 1.1 is commit cf0c9ed. It keeps the function, ports, cycle counts,
outline and floorplan of release 1.0 and changes:

- 100 local clock gates (`dms_clock_gate`, test enable on `scan_en`) clock
  every register bank of four bits or more that does not load on every cycle
  (*Plan*, Power). The workload's power fell from 98.0 to 24.2 mW, the
  clock network's from 30.9 to 6.6 mW, and a default dwell's from 100.2 to
  30.3 mW (run record *Power by unit and register load shares of R4*). The cells fell from 74,752 to 53,532.
- The flow moves each local gate beside its registers, the scan swap and the
  floorplan check hold every local gate's test enable to `scan_en`, and the
  tree uses four-fold leaf buffers under a 0.3 ns skew bound (run record
  *First clock trees*, Clock tree of the gated design).
- The sample pins on the notch sides touch the notch edges, and the abstract
  read-back checks every pin against its edge.
- The delivered GDS is filled to the kit's density rules, which the sign-off
  now runs.
- The retimed registers of the RTL check are narrowed from every register of
  `u_est` to the 22 that synthesis removes and the estimator's row pipeline,
  so the check proves the rest of the estimator.
- The integration notes give the eight-cell accuracy a host should use, 0.355
  of the channel's norm after four passes at 20 dB.

The plan's Power section was reviewed as the requirements ask for later work
that changes the architecture; the five findings and their fixes are rows P1
to P5 of the *Design review*.

The release run (`signoff run signoff/moers_dms.toml --release`, 33 minutes
on 6 threads, in the clean checkout of cf0c9ed on its R5 build) ended in
`SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels`
and held no bar open. At a release of over 10,000 cells it leaves the kit's
extra DRC rules out; the run of `make signoff` ran them with the density
rules and passed. The runs/signoff.csv of release 1.1 was written by the
trial build's figure run, not by that clean-checkout run (design review Q6).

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

It runs the model's tests, the unit benches in the simulator and in Verilator, the four-state reset check, the
stop and restart record, the sign-off checks that need only the sources (lock,
design, the twelve bench runs, coverage and mutants), the flow through global
placement with its checks (unconstrained endpoints, unmatched constraints,
macros, supplies, floorplan and scan targets), an equivalence proof of that
netlist against the RTL, and the early constraint check.

`make signoff` builds the design from a clean checkout to GDS (about three
minutes on 8 threads), runs our own checks (`make own-checks`), builds and
reads back the hand-off views, runs the whole sign-off command, whose report
stays in build/signoff, and last compares the delivered constraints with that
run and times the layout with its metal fill. Our own checks cover what the sign-off command does not measure in this
form:

| Target | What it checks |
|---|---|
| `make check-floorplan` | starting utilization over the L, keep-outs, pin sides, macro orientation, scan chains, the scan enable's structure, and every local clock gate beside its registers with its test enable on `scan_en` |
| `make clock-report` | insertion (2.7 ns, core and sample) and skew (0.6 ns, every domain, macro clock pins included) at both corners, each on its own parasitics |
| `make scan-sim` | ones, zeros and a random stream through all ten chains of the routed netlist |
| `make xcheck` | no output of the RTL is unknown after reset, in a four-state simulation |
| `make stop-record` | requirement 2: every stop and restart of both domains of the bench's stop_restart run, measured at the root gates |
| `make handoff` | the views, read back: abstract against the routed DEF, netlist ports against the RTL, parasitics and timing models against timing of the netlist |
| `make delivered-sdc-check` | each delivered SDC, without the helper, gives the sign-off's worst setup and hold within 5 ps, both modes, both corners |
| `make fill-timing` | worst setup and hold, slew and capacitance limits in both modes at the slow, typical and fast corners with the metal fill extracted as grounded and as floating metal, at `FILL_CORE_PERIOD` (8.333 ns unless given); fails on negative slack with floating fill, on any slew or capacitance violation with either fill, and where a fill extraction adds nothing |
| `make clock-report-fill` | the clock report on the same extractions, each held to 2.7 ns insertion and 0.6 ns skew, with a table of each clock with and without fill |

Each was seen to fail on a bad input (run record *Own checks and how each was
seen to fail*). Other targets: `make vectors` regenerates the bench vectors
from the model, `make cells` counts cells by unit, `make bank-loads`,
`make power-units`, `make power-workload` and `make power-dwell` measure the
register banks' load shares and the power by unit and group of the workload
and of a default dwell (tests/power), `make place`, `make cts`, `make route` and `make finish`
stop after a stage, and `make floorplan-picture` and `make layout-picture`
draw the layout, and `make fill` draws the metal and Activ fill into the GDS
again. Each stage starts again from the last database whose inputs
are unchanged in content.

The project needs the installed `signoff` command, which is its sign-off, the
IHP SG13G2 PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Yosys, OpenROAD, OpenSTA and KLayout. The tools used for synthesis,
layout, simulation and equivalence, with their versions and the steps each
one runs, are listed in the tools' README in tools/.

## Open items and known weaknesses

- The cell count is 53,564 against the requirements' estimate of about
  31,000, as stated above. The sign-off's size check passes against its
  ceiling.
- Two mutants of the sign-off's draw on the 1.2 RTL survive the locked bench
  in all logic and one in control logic, although the mutant bars pass (28 of
  30, 19 of 20): the bound of the estimator's merge push window, the load of
  `run_last` in the received-spectrum state, and the reset term of the
  recursion's clock gate. None changes a port in these runs, and the second
  cannot reach the block's ports at all, since the dwell controller never
  starts an estimate without cells. Each is killed by a check in the
  estimator's unit bench (*Channel estimator*, Verification; run record
  *Surviving mutant of the received-spectrum arm*), which the sign-off's draw
  does not run.
- Branch coverage of the locked bench is 94.1%. Of the unreached branches,
  seven cannot be reached by design (five antilogarithm entries that no
  logarithm leads to, two `default` arms of state machines) and the rest are
  reached only by the unit benches, which the sign-off does not count. No
  coverage exclusion is listed.
- With the metal fill, `u_est.u_fft.out_bottom[10]` reaches 0.305 pF on the
  router's floating estimate and 0.330 pF on the grounded bound, against the
  flip-flop's 0.300 pF limit at the slow corner (run record *Metal fill in
  extraction and timing*, Release layout R6). The sign-off's extraction does
  not see fill, so the sign-off passes. Setup keeps at least +0.589 ns with
  the fill, and hold does not fall. The routed ECO does not yet hold
  capacitance limits tighter than the cells', as it does for slew.
- The real fill floats, and no field solver is installed, so its coupling is
  bracketed between the router's undocumented floating model and grounded
  metal. Activ fill and crosstalk through the fill are not modelled.
- The density windows that reach into the notch count its empty area, so the
  L beside the notch needs over 40% of Metal1. R6 passes with the window at
  the notch's corner at 27.0% against 25%; the trial outlines O2 and O3 failed
  there at 24.9%, so every new layout needs the density rules at sign-off.
- Registers whose reset value is zero sit behind local gates without a reset
  term, so in a two-state simulation that starts from random values (for
  example Verilator with `--x-initial unique`) they keep those values until
  their first load. `tb_ring` fails so in six of eight seeds. The sign-off's
  RTL runs start from zeros, and silicon resets them asynchronously.
- A bypass of the sample control reset synchronizer cannot be seen at the
  ports in a simulation without delays, and the core status synchronizer
  into the ring is checked on one side only. Recovery and removal timing
  cover the first.
- The bench passes with a core root gate that leaks or lags an edge, and with
  a local gate whose enable is stuck open, since both change only power. The
  stop record's monitors on the root gates catch the first. The bench seed
  moves only the core clock's phase, and without metastability every event
  shows the shortest figure.
- The lower sorter half's entries, the dwell's snapshots and the ring's
  frame registers stay on their domains' clocks, because crossings of the
  sign-off configuration name them (*Plan*, Power).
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
- The RTL check of the sign-off takes the 22 registers that synthesis removes
  and the estimator's row pipeline as retimed, so those and what they feed
  rest on the bench's random runs and on the equivalence proof of the placed
  netlist.
- Global routing ends with a small overflow against the adjusted capacity,
  all of it at the west end of the FFT banks' channel with free tracks left,
  and detailed routing is clean (run record *Outline of release 1.2*).
