Sign-off of release 1.4 (run R8)
================================

R8 is the layout of release 1.4: the R7 layout of release 1.3, rebuilt
unchanged from a clean checkout, and the ECO on it that gives the first
sorter unit's entry fields their reset. ``make signoff`` builds both and
signs off both, each with its own configuration.

Power-up from random register state
-----------------------------------

The power-up bench (run record *Power-up from random start values*) ran its
sixteen runs on 32 seeds on each RTL in the clean run.

On the 1.3 RTL (``build/powerup/summary.txt`` of the clean run, 681 s on 6
jobs; P pass, M listed miss failing on its listed cause alone):

.. code-block:: text

                         1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32
   workload              P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   stop_restart,seed=1   P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   soft_resets           P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   long_stop             P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   capture_lags          P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   backlog               P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   ring_protocol         P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   few_cells             P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   abort                 P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   flush                 P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   dwell_port            P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   agc_hold              P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   core_resets           P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   smp_resets            P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   chip_reset_stopped    P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
   entry_after_reset     M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M

   480 passed, 32 listed misses, 0 failed

On the ECO's copy in the same build (run by hand after the clean run's ECO
side had stopped, 968 s on 4 jobs): 512 passed, 0 listed misses, 0 failed,
entry_after_reset included.

On the 1.3 RTL entry_after_reset failed on every seed, and only on its ENTRY
reads (seed 21: ``ENTRY_0_A at 0020 read 0d0029c7 where 00000000 was due after
a starved dwell aborted after rst_n, 16 of 16 words differ``). It is a listed miss there, which must
fail on that cause alone. On the ECO's copy it passes on every seed, with no
miss listed. The planted fault (the AGC's block counter without its
asynchronous reset) failed agc_hold on 21 of 32 seeds, so ``make
powerup-fault`` passed.

The failure of release 1.3 from random starts (agc_hold, seeds 4 and 6 in
Verilator) was traced on the simulator's seed 32 with the synchronizers left
at their drawn values: the sample logic synchronizer started at 0 behind a
closed root gate, so ``smp_rst_n`` was low from time zero and never fell, and
the AGC's block counter behind ``u_cg_block`` kept its start value through the
reset. Silicon clears it by the level of the reset, so this was no defect.

Registers without reset
-----------------------

The list of the 7,722 flops without reset, by unit and register with their
reasons and checks, is kept in the *Plan*, Registers without reset, and
``make noreset-flops`` matches both netlists against it (34 groups on the
1.3 netlists, 33 on the ECO's, whose first sorter unit's fields have their
reset). ``make noreset-check`` passed 8 runs with 4 listed misses
(``a_ring_invalid_entry`` in soft_resets, abort, flush and dwell_port) on the
1.3 RTL in the clean run, and 12 of 12 on the ECO's copy in the clean build,
run by hand with the ECO's table and checks. Its planted fault (a correlator
that starts 16 samples early) failed the window check.

The ECO
-------

The ECO (``eco/``) runs on a copy of the routed 1.3 database before its
finish stage. It finds the 344 field flops of ``u_sorter.u_low`` and the net
that resets the unit's valid bits, moves each flop's reset pin from its tie
cell to a tree of 48 leaf buffers (``sg13g2_buf_2``, eight flops each), six
branch buffers and one root buffer on that net, removes the 61 tie cells left
without loads (six still feed other flops), places only the new buffers,
routes the changed nets incrementally (16 shorts in the first pass, none
after) and finds no antenna violation. The script takes about 15 seconds, and
the finish stage and the fill about five minutes.

Its sign-off configuration includes the 1.3 one, with the patched design
description, synthesis and results, a frozen table (ports, pins, pin order,
outline, clock trees, placement and logic, the field flops and their tie
cells excepted) and its own goals. The trial run on the working build
(commit 28ac19b's configuration, 133 minutes beside other runs) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 582 s
   PASS  frozen       8 of 8 items passed, 660 s
   PASS  slack        42 of 42 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 4656 s
   PASS  mutants      2 of 2 items passed, 5911 s
   PASS  drc          3 of 3 items passed, 7367 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  faults       4 of 5 items passed, 607 s
           fail xbuf_single_flop_sync: no item of crossings:synchroniser/u_xbuf.wr_gray* went from pass to fail
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for moers_dms-eco: run once with --record, and commit it
   SIGNOFF FAIL moers_dms-eco (not signed off): 30 passed; failed: faults, record

with cells_added 55, cells_removed 61, cells_resized 0, cells_moved 0 and
nets_rerouted 138. The crossing fault was linked into the 1.3 layout's DEF,
which the ECO's run does not read; it now writes the DEF of the run's own
results, and ``--only faults`` on the ECO then gave ``PASS faults 5 of 5``.
The record needs a run with ``--record``, which ``make signoff`` now gives
both configurations.

The clean checkout of 565b6e3 rebuilt both layouts byte for byte: the 1.3
layout's 6_final.def and the ECO's 6_final.def and 6_final.v have the same
MD5 sums as in the working build (``ddfabb40...`` and ``6a1e2f05...``). Its
sign-off of the ECO was then stopped by the kernel, which ran out of memory
with three sign-off runs at once (the two of ``make signoff`` and the
grade's variant, started by hand beside them) and killed that run's main
process, so the clean run has no verdict of the ECO and its own checks of the
ECO did not run from ``make signoff``. They were run by hand in the clean
build afterwards (below).

The grade's variant on the ECO's layout in the clean build:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 665 s
   PASS  ir           2 of 2 items passed, 1156 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 11 passed; open: goals

with setup +0.421 ns, hold +0.052 ns, recovery +2.113 ns and removal
+0.196 ns in func, power 26.07 mW, and a static drop of 0.063% (0.761 mV) on
VDD and 0.048% on VSS. Its goals are open only on the three bench goals of
its pending row.

The 1.3 layout in the clean run
-------------------------------

``make signoff SIGNOFF="signoff run -j 6 --record"`` in a fresh clone of
565b6e3 with build/ empty rebuilt the 1.3 layout (R7, byte for byte) and
signed it off beside the ECO's run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7061 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 620 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record

The 16 figures written equal those of R7 in runs/signoff.csv. Its own checks
passed in the same run: the floorplan check, scan shift of all ten chains,
the clock report, the four-state reset check, the stop and restart record,
the power-up bench (480 passed, 32 listed misses of entry_after_reset) and
its planted fault (agc_hold failing on 21 seeds), the registers without
reset on both netlists (7,722 flops in 34 groups), their four-state check
with its four listed misses and its planted fault, and the hand-off views
read back. After the sign-off, the delivered constraints matched it in both
modes at both corners (func slow setup 1.0622 ns, fast hold 0.0521 ns, each
within 0.3 ps) and the clock report with fill passed on all four extractions.
The fill timing at 8.333 ns passed (``fill timing: PASS``). ``make
signoff`` as a whole ended in failure all the same, since its ECO side
stopped.

``signoff run signoff/moers_dms.toml --release`` at 565b6e3 on the clean
build, started by hand beside the clean run, ended in
``SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels``,
with no bar open. It judges the 1.3 layout; the ECO has no release run.

The stop and restart record of the clean run is runs/stop_record.txt (the
1.3 RTL) and runs/stop_record_eco.txt (the ECO's copy of the RTL, run by hand
in the clean build); both give a worst stop of 3 and a worst restart of 4
cycles in 48,267 core cycles.

Before and after
----------------

The ECO's layout against R7, from its sign-off in the working build and the
grade's variant in the clean build:

==========================================  ==========  ==========
Figure                                      R7          R8 (ECO)
==========================================  ==========  ==========
Setup, func slow, 8.333 ns                  +1.062 ns   +1.062 ns
Hold, fast                                  +0.052 ns   +0.052 ns
Recovery / removal, func                    +2.754 /    +2.754 /
                                            +0.196 ns   +0.196 ns
Setup at 7.692 ns                           +0.421 ns   +0.421 ns
Recovery at 7.692 ns                        +2.113 ns   +2.113 ns
Power, 120 MHz / 130 MHz                    24.75 /     24.75 /
                                            26.07 mW    26.07 mW
Static drop VDD, 120 MHz / 130 MHz          0.060% /    0.060% /
                                            not run     0.063%
Placed cells                                67,381      67,375
Cell area                                   1,396,418   1,396,513
Wire length                                 4,216,460   4,220,693
Entry fields with power-up values in ENTRY  yes         no
==========================================  ==========  ==========

What was not run
----------------

The clean run's ECO side stopped at its sign-off, so of the ECO's own
checks only these ran in the clean build, by hand: the registers without
reset on both ECO netlists and in four states, the power-up bench, the
four-state reset check (XCHECK PASS), the stop and restart record (STOP
RECORD PASS, 48,267 core cycles) and scan shift (all ten chains). The ECO's
clock report and its hand-off views with their read-back ran in the working
build on the same layout and passed (clock report in 171 s, hand-off in
551 s); its delivered constraints check and its fill timing and fill clock
report did not run anywhere. Of the grade's own checks on the ECO, the timing
models at 7.692 ns with their comparison, the synchronizer settling, the
bench at 7.692 ns (11 passed, stop_restart the listed miss) and the stop and
restart record at 7.692 ns ran in the working build and passed; the fill
timing and the paths by class at 7.692 ns did not run on the ECO's layout.

A clean-checkout ``make signoff`` with the machine to itself, then ``make
signoff-grade``, is what release 1.4 still needs.
