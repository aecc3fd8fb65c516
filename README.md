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

![Floorplan of run R9: the L outline with its notch, the nine SRAMs and the regions of the units' registers](runs/floorplan.png)

The last declared release is 1.5 (commit b9c4647, run R9), which signs off
at 120 MHz and at the 130 MHz grade (run record *Sign-off of release 1.5*).
It mends four defects of the dwell sequencer and the AGC hold, found by a
stop during a dwell, by a simulation of the dwell port with the core soft
reset's arrival skewed, and by a new check of every read across a logic
reset, and it is laid out again from the mended RTL. Both numbered
requirements hold: recovery and removal close on every asynchronous reset
endpoint in both modes at every corner, and the stop and restart record,
which measures every event, stays within 6 and 8 cycles.

The block has 53,286 cells after synthesis, against the requirements'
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
the scan swap and the nine SRAMs at 52.9% at the floorplan. Releases 1.0 and
1.1 had a 2,720 x 1,720 um box, so a chip floorplan built for them must change
for 1.2 and later (*Integration notes*, Outline). The RTL was frozen at commit
489172c, the freeze was lifted for the local clock gates of release 1.1,
release 1.2 changes only the enables of five of those gates, and release 1.3
changes no RTL. Release 1.4 changed the RTL only by an ECO's patch, and
release 1.5 takes that patch into the RTL and mends the dwell sequencer, the
dwell port and the AGC's held gain. An RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, 3% uncertainty, 5% derates | +1.018 ns worst slack, all three clocks | R9 sign-off |
| core_clk setup at the 130 MHz grade, slow corner, func | 7.692 ns, 0.25 ns uncertainty, 5% derates | +0.377 ns; +0.156 ns with the router's floating fill, +0.200 ns with grounded fill | R9 grade variant, fill timing |
| Hold, both modes, fast corner | 0.05 ns uncertainty | +0.044 ns (+0.044 ns at the grade) | R9 sign-off, grade variant |
| Scan shift, all clocks | 40 ns | +12.60 ns setup | R9 sign-off |
| Recovery and removal, both modes (requirement 1) | met at every corner | func +3.247 ns recovery (slow), +0.284 ns removal (fast); shift +23.6 ns, +7.9 ns; at the grade func +2.606 ns recovery | R9 sign-off, grade variant |
| Insertion, core and sample, root gate included | 2.7 ns | core 2.078 ns, sample 1.591 ns (slow); core 2.249 ns with grounded fill | R9 clock reports |
| Skew in each domain, macro clock pins included | 0.6 ns | core 0.378, sample 0.219, ring 0.207 ns (slow); at most 0.375 ns with fill | R9 clock reports |
| Static IR drop per rail | 3% | 0.100% VDD (1.20 mV), 0.047% VSS (0.56 mV); at 130 MHz 0.108% (1.30 mV), 0.050% (0.60 mV); estimates on typical SRAM views | R9 sign-off, grade variant |
| Power on the workload (goal of release 1.1) | at most 60 mW | 24.7 mW at 120 MHz, 26.1 mW at 130 MHz, estimates on typical SRAM views | R9 sign-off, grade variant |
| Outline of release 1.2, die area (own goal) | at most 4,259,520 um2 (2,720 x 1,566 um box), notch 480 x 520 um | 4,259,520 um2, notch held | R9 sign-off, floorplan check |
| Frozen outline of the limits, die area | at most 4,678,400 um2 | 4,259,520 um2 | R9 sign-off |
| Starting utilization over the L | 53% | 52.9% at the floorplan | R9 floorplan check |
| Cells | about 31,000, an estimate (locked ceiling 62,000) | 53,286 after synthesis at LANES 8, a stated deviation, size check passes | R9 sign-off |
| Estimate, eight cells, four passes | 56,000 cycles | 52,906 cycles (at both grades) | R9 bench workload, bench at 7.692 ns |
| Stop within (requirement 2) | 6 cycles | worst 3 (125 core and 102 sample stops, every one measured), at both grades | stop records at 8.333 and 7.692 ns |
| Restarted sample domain accepts within (requirement 2) | 8 cycles | worst 4 (102 restarts measured), 6 after a soft reset release, at both grades | stop records, bench |
| 100 random stops and restarts a domain, under 50,000 core cycles | no lost or duplicated word, no unknown output | pass in 48,267 core cycles at 8.333 ns; 51,912 at 7.692 ns, a listed miss of the grade | bench stop_restart, stop records |
| Reset release latencies | Interface, Reset release | checked exactly at every port | bench soft_resets, dwell_port |
| Scan chains | ten, none mixing domains, local gates open in shift | all ten shift (1,555 x 7, 1,551, 404, 1,162 flops) | R9 scan shift |
| Coverage, lines and branches | 90% | 97.3%, 93.9% | R9 sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | R9 sign-off |
| Planted faults of this design | each caught | 5 of 5 | R9 sign-off |
| DRC with the density rules, LVS, antennas | clean | 0 (862 rules and the density rules), pass, 0 | R9 sign-off |

Every figure of the table is run R9's. Sign-off figures come from the whole
sign-off run of `make signoff` at commit b9c4647 in a clean checkout, which
wrote runs/signoff.csv with `--record`, and from `make signoff-grade` on the
same build (run record *Sign-off of release 1.5*). Clock, scan, floorplan,
stop and fill figures come from the project's own scripts in the same runs.

## Release 1.5

Release 1.5 is commit b9c4647 (run R9), with the later commits that give
the grade's model comparison one listed cause (flow/liberty_causes.tsv) and
add the records; they change no RTL, constraint, layout script or sign-off
configuration. It mends the dwell sequencer and
the AGC hold in four places (design review V1 to V4) and is laid out again
from the mended RTL, which now also holds release 1.4's reset of the sorter
entries. Ports, the pin table, registers, modes, the outline and the layout
scripts, cycle counts, both grades and the locked testbench are those of
release 1.4.

- A dwell whose crossing buffer fills after its search now reports it. The
  sequencer took the high-water mark only at the end of the search, so a
  core stop during the wait for the capture, or during the capture, lost 45
  samples inside the capture and the dwell still ended as a good one. The
  mark is now taken again at the capture's end (V1).
- A dwell with the overflow bit set runs no estimate. It ends with
  `dwell_error` high, `dwell_cells` 0 and no response bank, as an aborted
  dwell does, so the host never gets responses estimated from a midamble
  with a gap. An overflow that the search saw used to report the cells with
  the error and hand over a bank, which the locked bench's dwell port
  monitor does not allow; no locked run fills the buffer (V2).
- The dwell port reads the sequencer's flops only while the core's root gate
  is open or was open one edge before. The port runs on the ungated core
  clock, and with the core soft reset reaching the sequencer's done toggle
  before its fresh flag, `dwell_done` could pulse while the core was in
  reset, and the cut dwell's pulse after the restart was lost (V3). The ring
  asserts a soft reset 21 core clock edges after the gate's enable falls in
  `tb_ring`, where the mask needs two.
- The core takes the AGC's frozen gain from a copy on the sample domain's
  control reset, since a sample soft reset cleared the gain register under
  the core's read (V4).
- `make reset-mask` finds every flop, clock gate and SRAM pin on a clock that
  runs while a logic reset can assert, and requires each of its reads of a
  flop that the reset clears to go through a synchronizer's first stage or a
  mask that a SAT proof shows to cut it (*Clocks, stops and resets*, Reads
  across a logic reset). It found V4 after V3 was mended.
- New tests, each seen to fail on the RTL before its mend: cases in the
  dwell unit bench (the reset's arrival skewed, long and short stops around
  the capture), the power-up run capture_overflow, the held gain in the AGC
  unit bench, and the order of stop and reset in `tb_ring`.
- The ECO of release 1.4 is part of the RTL now, so `make signoff` builds and
  signs off one layout. The ECO's patch and script (eco/) and its
  configuration (signoff/moers_dms_eco.toml) stay in the tree outside the
  build and CI, and they run at commit b36cc3d (`make eco`, `make
  signoff-eco`, `make eco-checks`).
- What the chip team sees: a new layout of the same outline and pin table,
  so every delivered view changes (GDS, abstract, netlists, parasitics,
  timing models and constraints). At the dwell port, an overflowed dwell
  ends with `dwell_error` high and `dwell_cells` 0 and hands over no bank,
  which the host meets only with core stops of about 100 us or more during
  a dwell (*Integration notes*, Dwells, stops and restarts).
- The delivered functional SDC counts the core clock's port budgets from one
  register clock pin for both corners, and on R9 no pin lies within 5 ps of
  the mean arrival at both (the best is 4.6 ps late at slow and 5.1 ps
  early at fast). Its fast setup therefore differs from the sign-off's by
  5.4 ps, over our own check's 5 ps, and that item is a listed miss of `make
  delivered-sdc-check` (`DELIVERED_SDC_MISSES`), which must fail on it
  alone. The slack there is +3.85 ns.

`make signoff SIGNOFF="signoff run -j 6 --record"` in a fresh clone of
3255e42 with build/ empty (64 minutes) built the layout and ended in
`SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt,
levels, record`, with every own script passing but the delivered
constraints' check, which failed on the 5.4 ps above. Commit b9c4647 lists
that item and changes only that check and documents, so the content stamps
kept the layout, and `make signoff` in the same build at b9c4647 (71
minutes) ended in the same verdict with every own script passing: the
floorplan check, scan shift of all ten chains, the clock report, XCHECK
PASS, STOP RECORD PASS, the power-up bench (576 of 576 on 32 seeds) with its
three planted faults, the registers without reset (7,378 flops in 33 groups,
12 of 12 four-state runs, 60 of 60 parts fired) with their faults, `make
reset-mask` (41 pairs in nine rows, 522 proofs) and its fault, the hand-off
views read back, the clock report with fill and the fill timing at 8.333 ns
(+0.797 ns floating, +0.841 ns grounded, no limit broken), and the delivered
constraints with their listed miss. The 6_final.def of the clean build and of the
working build has the same MD5 sum. `make signoff-grade` on the same build ended in `SIGNOFF PARTIAL
moers_dms-grade (not signed off): 11 passed; open: goals`, open only on the
three bench goals of its pending row (setup +0.377 ns, hold +0.044 ns,
recovery +2.606 ns, 26.06 mW, drop 0.108% and 0.050% at 7.692 ns). Its own
checks then stopped at `make liberty-compare`, which found the fast models
at 8.333 and 7.692 ns differing in one value by 0.01 ps (a minimum pulse
width of 2.08713 against 2.08714 ns). Models written at 8.333, 8.0 and
7.692 ns showed that the fifth decimal moves with the period written, so
the comparison now lists that value with this cause (flow/liberty_causes.tsv),
and with it the comparison passed on the same build. The rest of the grade's
checks passed there: fill timing at 7.692 ns (+0.156 ns floating, +0.200 ns
grounded, no limit broken), paths by class (no endpoint within 0.1 ns with
either fill, the worst in the FFT's complex multiplier), synchronizer
settling (core +6.511 ns), the bench at 7.692 ns (11 passed, stop_restart a
listed miss at 51,904 core cycles) and the stop record (51,912 core cycles,
the listed miss). The release run
(`signoff run signoff/moers_dms.toml --release`, 38 minutes on 6 threads, on
the same build with the runs/signoff.csv that the clean run had written)
ended in `SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen,
rebuilt, levels` and held no bar open; its record check compared 18 figures
with that file. At a release of over 10,000 cells it leaves the kit's extra
DRC rules out, which the run of `make signoff` ran and passed. Fresh clones of 3255e42 and 479fd68 passed `.ci/run` with an
empty HOME (14 and 13 minutes).

## Release 1.4

Release 1.4 is commit 87f3fe5, and the layout that it handed over is the
ECO's (build/eco/handoff). The make targets named below for the ECO (`make
eco`, `make signoff-eco`, `make eco-checks`) and the build of the 1.3 layout
beside it run at commit b36cc3d; release 1.5 keeps their files outside the
build. It keeps the function,
ports, modes, outline, floorplan, cycle counts, both grades and the locked testbench of release 1.3,
and answers one question: does the block leave power-up in its specified
state from random register values? It did not in one place, which an ECO
mends.

- The power-up bench (`make powerup`, tests/powerup) is generated from the
  locked bench by a script that changes only its reset sequence and start
  values. Every register, clock gate latch and SRAM model of the block starts
  random, every reset synchronizer starts released so that each reset net
  falls when `rst_n` falls, and `rst_n` falls only after two edges of every
  clock. It runs the twelve locked runs and four of its own on 32 seeds: each
  soft reset alone, running and stopped, in mid-traffic, with an access in
  the first cycle after the release, `rst_n` pulsed with a domain stopped,
  and ENTRY read after dwells that end before their search. They also check
  the reset release counts that the locked bench leaves out.
- The failure of release 1.3 from random starts was the simulator's. In a
  two-state run a reset synchronizer that starts at 0 holds its domain's reset
  low from time zero, so no falling edge reaches a register, and one behind a
  local gate whose enable has no reset term (the AGC's block counter) keeps its
  start value. Silicon clears it by the level of its asynchronous reset. With
  the synchronizers started released, 480 of 480 locked and single-domain runs
  pass on the 1.3 RTL.
- Every flop without a reset, 7,722 of 13,996, has its reason (*Plan*,
  Registers without reset), and a four-state check asserts each group known
  wherever it is read (`make noreset-flops`, `make noreset-check`).
- One was a defect. The ring's ENTRY registers copy all eight entries of the
  first sorter unit, valid or not, and those entries' code, lag and magnitude
  had no reset. After power-up, a dwell that ends before its search left
  their power-up values readable (entry_after_reset fails on all 32 seeds,
  the first on seed 1 with ENTRY_0_A 02003900 where 0 was due).
- The ECO (eco/) gives those 344 flops an asynchronous reset. In
  the layout it moves each flop's reset pin from its tie cell to a new tree of
  55 buffers on the valid bits' reset net, removes 61 tie cells and routes
  the changed nets again; no other cell moves. Its configuration
  (signoff/moers_dms_eco.toml) keeps the limits, holds ports, pins, outline,
  clock trees, placement and logic frozen but for those flops, and has its own
  targets for the cells added and removed.
- After the ECO an invalid entry reads 0 until a search fills it since the
  last `rst_n` or core soft reset. The interface now gives every register's
  value after `rst_n` and after each soft reset, with the domain running and
  stopped (*Interface*, Values after a reset).
- What the chip team sees: after power-up every register that a port or a
  ring read reaches holds the value that the interface gives, ENTRY reads 0,
  `dwell_busy` falls after the fourth core clock edge and the ring forwards
  from its fifth edge. A core soft reset keeps the ring's RESULT, ENTRY,
  counters and configuration, holds `dwell_busy` high until the seventh core
  edge after the release and, if a dwell was running, pulses `dwell_done`
  with `dwell_error`. A sample soft reset leaves the dwell port alone and
  takes samples again from the sixth edge. Nothing else in the block changed
  from release 1.3: the ECO is the only change of logic, and the delivered
  views are the ECO's (build/eco/handoff).
- A core soft reset during a SYNC_CODE write can leave the word partly
  written, found by reading the RTL and now stated in the interface. The host
  waits for STATE bit 4 to clear before a core reset, or writes the word again.
- Requirement 2's figures are the shortest case. With one edge for each
  synchronizer on the path the worst stop is 4 against 6, the worst sample
  restart 5 against 8, and a sample restart with a soft reset release 8
  against 8 (*Interface*, Stop and restart figures).
- The grade's variant now also runs static IR drop at 7.692 ns, and the
  hand-off has timing models written at 7.692 ns beside the 120 MHz ones.
  `make liberty-compare` finds no table or attribute that differs, so either
  model serves either grade (*Integration notes*).
- Each check of the registers without reset counts the edges at which its
  antecedent holds, and all 60 parts of the 36 checks hold in the twelve runs
  on both RTLs, so none passes vacuously.
- The interface asks for `rst_n` low for at least 300 ns.
- `make signoff` runs one sign-off at a time, since two at once ran the
  machine out of memory.

`make signoff SIGNOFF="signoff run -j 6 --record"` from a fresh clone of
87f3fe5 with build/ empty (4 hours 21 minutes) ended in `SIGNOFF PASS moers_dms-eco: 31
passed; not applicable: rebuilt, levels, record` for the ECO and
`SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record` for the 1.3 layout, with the lock, the outline goals, the
power goal and the ECO's frozen table and cell goals compared and all our own
scripts passing, the power-up bench among them. `make signoff-grade` on that build (33 minutes) ended in
`SIGNOFF PARTIAL moers_dms-grade (not signed off): 11 passed; open: goals`,
open only on the three bench goals of its pending row, and its own checks
passed: timing models at 7.692 ns, fill timing at 7.692 ns on the ECO's
layout (+0.164 ns floating, +0.080 ns grounded), paths by class,
synchronizer settling, the bench at 7.692 ns and the stop record, each
with the grade's listed miss. The release
runs at the same commit on that build ended in `SIGNOFF PASS moers_dms: 31
passed; not applicable: frozen, rebuilt, levels` for the 1.3 configuration
(80 minutes) and `SIGNOFF PASS moers_dms-eco: 32 passed; not applicable: rebuilt, levels` (68 minutes) for the ECO's, each with no bar open and
its record check comparing its figures with the clean run's runs/signoff.csv.

The commits after 87f3fe5 change no RTL, constraint, flow script or sign-off
configuration, so the layouts and verdicts above stand. They add to our own
checks: the power-up bench moves the clock phases with the seed, a run that
cuts a SYNC_CODE write by a core reset (design review U5), `make
powerup-mutant` for the ECO's surviving mutant (U7) and `make
powerup-release-fault` for the release counts. On the clean build of
87f3fe5, brought to dc56211, `make powerup` gave 512 passed and 32 listed
misses on the 1.3 RTL and 544 of 544 on the ECO's copy, and `make
powerup-fault` and `make powerup-mutant` passed (run record *Power-up from
random start values*). A fresh clone of dc56211 passed `.ci/run` with an
empty HOME (23 minutes).

## Release 1.3

Release 1.3 is commit 52857e1. It keeps the function, ports, modes, outline,
cycle counts, RTL and testbench of release 1.2 and adds a speed grade:

- The core clock is signed off at 130 MHz (7.692 ns) as well, by
  `make signoff-grade`, a variant of the sign-off configuration
  (signoff/moers_dms_grade.toml) with its own verdict in build/signoff_grade,
  on the layout that `make signoff` judges at 120 MHz. The functional
  constraints take the period from `CORE_PERIOD`; the sample and ring clocks,
  scan shift, the 0.25 ns setup uncertainty and the dwell budgets in ns stay,
  and the crossing bounds follow the core period. A miss at the grade leaves
  the 120 MHz verdict as it is.
- Timed at 7.692 ns, R6 met without fill but its correlator's shared segment
  failed with fill (-0.037 ns floating, -0.052 ns grounded), the only path
  class within 0.1 ns (run record *Paths at the 130 MHz grade*). The layout
  is now built and repaired at 7.692 ns, and the routed ECO keeps 3% of the
  period and 20% of each capacitance limit in hand for the fill. The segment
  moved to +0.421 ns without fill and +0.164 ns with floating fill, the
  512x64 reads to +0.479 ns, and nothing else comes within 0.3 ns. No RTL,
  useful skew or register duplication was needed.
- The FFT output nets that broke their capacitance limit with fill ran from
  a single-drive flop around the first FFT bank to loads on both sides of
  it. The ECO's margin buffered one and upsized the other's flop, and no
  limit is broken with either fill model.
- `make fill-timing` times the typical corner too and fails on negative slack
  with floating fill and on any limit broken with either fill;
  `make clock-report-fill` holds insertion and skew on the fill extractions.
- The grade's power is 26.1 mW on the workload at 7.692 ns (24.8 mW at
  120 MHz): sequential 14.8, clock 7.5, combinational 2.6 and SRAMs 1.2 mW.
- The locked stop_restart run takes 51,912 core cycles at 7.692 ns against
  its bound of 50,000, since its waits are in ns and ring cycles. It is a
  listed miss of the grade (`make sim-grade`, `make stop-record
  STOP_PERIOD=7.692 STOP_LENGTH_MISS=1`, runs/stop_record_7.692.txt), which
  must fail on that cause alone, and the grade's pending row names the bench goals that its variant
  does not measure. The other eleven runs pass at 7.692 ns, and the stop and
  restart figures are the same as at 120 MHz.
- The final DEF is written by one rule from the final database and leaves out
  the routing obstructions over the notch, which the abstract keeps free too.
- Each unit bench releases its reset for two edges of every clock before it
  asserts it, and `make unit-seeds` (in CI) runs every unit bench from
  random start values on four seeds.
- The Plan's SRAM read budget counts the scan flop's setup (0.34 ns), which
  leaves the 512x64 read 0.17 ns at 7.692 ns on the datasheet's values.

To use the grade, the chip team reads the delivered functional constraints
with `CORE_PERIOD` set to 7.692 (the delivered files keep the variable, and
the crossing bounds follow it), and clocks the core clock pin at 130 MHz with
the same 0.25 ns setup uncertainty. The timing models are written from the
120 MHz constraints and were not written again for the grade. Their arcs are
the block's delays and checks, which the period does not change, so the
chip's own 130 MHz clock applies to them. The statement of release 1.3 that
the excepted crossing arcs in the models carry the 120 MHz bound was wrong:
models written at both periods (release 1.4) show that those arcs carry no
bound at either period.

The release run (`signoff run signoff/moers_dms.toml --release`, 39 minutes
on 6 threads, in the clean checkout of 52857e1 on its R7 build, with the
runs/signoff.csv that the clean run had written) ended in
`SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels`
and held no bar open; its record check compared 18 figures with that file.
The grade's pending row names only the grade's variant.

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

It runs the model's tests, the unit benches in the simulator, in Verilator and from random start values on four seeds, the four-state reset check, the
stop and restart record, the power-up bench on two seeds, the check of reads across a logic reset, the sign-off checks that need only the sources (lock,
design, the twelve bench runs, coverage and mutants), the flow through global
placement with its checks (unconstrained endpoints, unmatched constraints,
macros, supplies, floorplan and scan targets), an equivalence proof of that
netlist against the RTL, and the early constraint check.

`make signoff` builds the design from a clean checkout to GDS (about five
minutes on 8 threads), then runs the whole sign-off command, whose report
stays in build/signoff, beside our own checks (`make own-checks`), the
hand-off views, which it builds and reads back, the clock report with the
metal fill and the timing with it. Last it compares the delivered
constraints with the sign-off's run. Our own checks cover what the sign-off
command does not measure in this form:

| Target | What it checks |
|---|---|
| `make check-floorplan` | starting utilization over the L, keep-outs, pin sides, macro orientation, scan chains, the scan enable's structure, and every local clock gate beside its registers with its test enable on `scan_en` |
| `make clock-report` | insertion (2.7 ns, core and sample) and skew (0.6 ns, every domain, macro clock pins included) at both corners, each on its own parasitics |
| `make scan-sim` | ones, zeros and a random stream through all ten chains of the routed netlist |
| `make xcheck` | no output of the RTL is unknown after reset, in a four-state simulation |
| `make stop-record` | requirement 2: every stop and restart of both domains of the bench's stop_restart run, measured at the root gates |
| `make noreset-flops` | every flop of the netlists without a reset has a written reason (*Plan*, Registers without reset) |
| `make noreset-check` | the bench's twelve runs in four states, each register without reset known wherever it is read |
| `make noreset-fired-fault` | the fire counts fail on a missing count line, a missing log, a part that never holds, and a listed part that holds |
| `make noreset-fault` | a planted early start of the correlator fails the window check |
| `make powerup` | the twelve bench runs, four runs of single-domain resets with exact reset release counts and ENTRY after each reset, a SYNC_CODE write cut by a core reset and dwells whose buffer fills after the search (tests/powerup), from random start values of the block on 32 seeds, with every reset synchronizer started released; table in build/powerup/summary.txt |
| `make powerup-fault`, `make powerup-release-fault`, `make powerup-mutant` | planted faults that the power-up bench must catch on a mismatch alone: the AGC block counter without its asynchronous reset, a third stage in every reset synchronizer, and the first sorter unit's entry magnitudes without their reset |
| `make reset-mask`, `make reset-mask-fault` | every read of a flop that a logic reset clears, by a flop, clock gate or SRAM pin on a clock that runs through that reset, goes through a synchronizer's first stage or a mask that a SAT proof shows to cut it (tests/resets); a dwell port without its mask must fail |
| `make handoff` | the views, read back: abstract against the routed DEF, netlist ports against the RTL, parasitics and timing models against timing of the netlist |
| `make delivered-sdc-check` | each delivered SDC, without the helper, gives the sign-off's worst setup and hold within 5 ps, both modes, both corners |
| `make fill-timing` | worst setup and hold, slew and capacitance limits in both modes at the slow, typical and fast corners with the metal fill extracted as grounded and as floating metal, at `FILL_CORE_PERIOD` (8.333 ns unless given); fails on negative slack with floating fill, on any slew or capacitance violation with either fill, and where a fill extraction adds nothing |
| `make clock-report-fill` | the clock report on the same extractions, each held to 2.7 ns insertion and 0.6 ns skew, with a table of each clock with and without fill |

`make signoff-grade`, run after `make signoff` on the same build, signs off
the layout at the 130 MHz grade (timing, power, static IR drop, placement and goals at
7.692 ns, in build/signoff_grade) and then runs `make grade-checks`:

| Target | What it checks |
|---|---|
| `make handoff-grade` | timing models written at 7.692 ns from the hand-off's layout, parasitics and constraints, read back as the 120 MHz ones are |
| `make liberty-compare` | every table and attribute of the grade's models against the 120 MHz ones, at each corner; a difference without a listed cause or an arc in one view only fails |
| `make fill-timing FILL_CORE_PERIOD=7.692` | the fill timing above at the grade |
| `make grade-paths` | setup and recovery endpoints within 2.5 ns at 7.692 ns, by path class and unit, without fill and with both fills |
| `make sync-slack` | worst slack from each synchronizer's first stage to its second, by clock, at 8.333 and 7.692 ns |
| `make sim-grade` | the twelve bench runs at 7.692 ns in Verilator, stop_restart a listed miss that must fail on its length alone |
| `make stop-record STOP_PERIOD=7.692 STOP_LENGTH_MISS=1` | requirement 2 at the grade, the run's length a listed miss |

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
Verilator, Yosys, OpenROAD, OpenSTA, KLayout and the z3 solver. The tools used for synthesis,
layout, simulation and equivalence, with their versions and the steps each
one runs, are listed in the tools' README in tools/.

## Open items and known weaknesses

- The cell count is 53,286 against the requirements' estimate of about
  31,000, as stated above. The sign-off's size check passes against its
  ceiling.
- Three mutants of the sign-off's draw on R9 survive the locked bench in all
  logic and one in control logic, although the mutant bars pass (27 of 30,
  19 of 20): the bound of the estimator's merge push window, the load of
  `run_last` in the received-spectrum state, the reset of the first sorter
  unit's entry magnitudes, and the reset term of the recursion's clock gate.
  None changes a port in these runs, and the second cannot reach the block's
  ports at all, since the dwell controller never starts an estimate without
  cells. The estimator's unit bench kills the first, second and fourth
  (*Channel estimator*, Verification; run record *Surviving mutant of the
  received-spectrum arm*), and `make powerup-mutant` the third, on seeds 1
  to 8, since the locked bench runs from zeros, where the register reads 0
  anyway. The sign-off's draw runs neither.
- Branch coverage of the locked bench is 93.9% (94.1% in R8). Of the
  unreached branches, seven cannot be reached by design (five antilogarithm
  entries that no logarithm leads to, two `default` arms of state machines)
  and the rest are reached only by the unit benches and the power-up runs,
  which the sign-off does not count. Among them are the two overflow exits
  of release 1.5, since no locked run fills the buffer; the dwell unit bench
  and the power-up run capture_overflow reach them. No coverage exclusion is
  listed.
- The metal fill is inside the margin at both grades: at 7.692 ns the worst
  setup is +0.156 ns with floating and +0.200 ns with grounded fill, in the
  FFT's complex multiplier, and no endpoint lies within 0.1 ns. The
  sign-off's extraction does not see fill, so the sign-off itself cannot
  judge it; `make fill-timing` does (run record *Sign-off of release 1.5*).
- At the grade the locked stop_restart run takes 51,912 core cycles against
  its bound of 50,000, a listed miss of the grade. The grade's variant runs
  no bench, so its three bench goals stand in its pending list, and the
  bench runs at 7.692 ns are our own (`make sim-grade`, one seed each).
- The real fill floats, and no field solver is installed, so its coupling is
  bracketed between the router's undocumented floating model and grounded
  metal. Activ fill and crosstalk through the fill are not modelled.
- The density windows that reach into the notch count its empty area, so the
  L beside the notch needs over 40% of Metal1. R9 passes with the window at
  the notch's corner at 27.1% against 25% (Activ 25.8%, measured with
  KLayout on the filled GDS); the trial outlines O2 and O3 failed
  there at 24.9%, so every new layout needs the density rules at sign-off.
- The locked bench drives `rst_n` low at 1 ns, before any clock edge, and
  from random start values in two states it fails all its runs (48 of 48 in
  Verilator on seeds 1 to 4), because a reset synchronizer that starts at 0
  holds its reset net low from time zero and no falling edge reaches the
  registers. That is a limit of the simulation, not of the block: with every
  synchronizer started released, `make powerup` passes the twelve runs and
  the single-domain reset runs on all 32 seeds. The locked bench was not
  edited, and the sign-off runs it from zeros. The gates without a reset term
  in `dms_ring`, `dms_agc` and `dms_dwell` need none, since silicon clears
  their registers by the level of the asynchronous reset, and they were not
  changed.
- The dwell port's mask rests on an order of events, not on a timed path:
  the ring asserts a core soft reset at least two core clock edges after the
  gate's enable falls (21 in `tb_ring`, more than 100 ns by the ring's
  synchronizer and its extra cycle). `make reset-mask` proves that each mask
  cuts its read, not that the mask is in force whenever the reset asserts,
  which would need a proof across the clock domains. The check reads the
  RTL, not the netlist, and looks for no glitch at gate level.
- When `rst_n` asserts, the control and logic resets reach the dwell port
  and the sequencer through separate trees, and the port could take a
  sequencer flop in mid-reset before its own reset arrives, which would show
  as a pulse shorter than the skew between the trees on `dwell_done`. The
  chip reset clears both sides, so no state is lost, and no run tests it.
- A core stopped in HOLD after it has seen the AGC's acknowledge and
  restarted after a sample soft reset reports in RESULT the gain of that
  acknowledge, not the one that the AGC holds after the reset (design review
  V4). The overflow look at the capture's end also flags a buffer that
  fills after the capture's last sample but before the capture unit reports
  its end, which ends that dwell in error although no sample of it was lost.
  Neither case was run.
- The delivered functional SDC's fast setup differs from the sign-off's by
  5.4 ps, a listed miss of `make delivered-sdc-check` (release 1.5 above).
- Four outcomes that the specification states were taken from a reading of
  the RTL, and no test of the project asserts them: the two samples that a
  sample soft reset discards uncounted (*Clocks, stops and resets*,
  Crossings), a write whose frame ends in a strobe at the edge after B6
  (*Interface*, Frames), a `dwell_start` ignored in the cycle of `dwell_done`
  while a core stop takes effect (*Interface*, Where requests meet), and a
  new AGC_BLOCK below the running count (*Search path*, Block AGC).
- A core soft reset during a SYNC_CODE write can leave the word partly
  written (design review U5). The interface states it, the RTL was not
  changed, and the power-up run sync_code_reset shows it with the cut after
  one, two and three bytes (run record *Power-up from random start values*,
  A SYNC_CODE write cut by a core reset).
- The power-up bench moves the clock phases with the seed since a62e359
  (480 passed and 32 listed on the 1.3 RTL, 512 of 512 on the ECO; run record
  *Power-up from random start values*, Clock phases by seed), but no release
  met an edge of the counted clock, so the branches for that case never ran.
  Its release counts fail on a release one edge late in every domain (`make
  powerup-release-fault`), but were not tried on a release late in one
  domain alone, and its random start is a trial mode of the simulator.
- Every check of the registers without reset has its antecedent hold in the
  twelve runs (all 60 parts of the 36 checks, on both RTLs), and `make
  noreset-check` fails on a part that holds in none. A count shows that the
  reader condition held, not that the register was ever unknown there: only
  the correlator window check has been seen to catch a read before a write
  (its planted fault). The reciprocal's logarithm stage fires in few_cells
  alone. A four-state `if` on an unknown value takes a branch silently, so a
  register read only as a condition could pass unseen.
- The interface specification asks for `rst_n` low for at least 300 ns, the
  pulse that every simulation holds. The RTL needs no clock edge while it is
  low, and the power-up bench passed with a 2 ns pulse on four seeds, but the
  kit gives no minimum pulse width for a flop's reset pin, so the shortest
  pulse that silicon takes is not known.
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
  constraints except, which makes them stricter. The models written at the
  130 MHz grade equal the 120 MHz ones in every arc but one value of the
  fast model, a minimum pulse width whose fifth decimal moves by 0.01 ps
  with the period written, so nothing in a model shows the period that it
  was written at; `make liberty-compare` takes it from the sessions' logs. Power and
  static IR drop rest on the SRAMs' typical views and are estimates.
- The RTL check of the sign-off takes the 22 registers that synthesis removes
  and the estimator's row pipeline as retimed, so those and what they feed
  rest on the bench's random runs and on the equivalence proof of the placed
  netlist.
- Global routing ends with a small overflow against the adjusted capacity,
  102 tracks on 66 edges in R9, every edge with free tracks left, and
  detailed routing is clean. Where that overflow lies in R9 was not looked
  at.
