Sign-off of release 1.4 (run R8)
================================

R8 is the layout of release 1.4: the R7 layout of release 1.3, rebuilt
unchanged from a clean checkout, and the ECO on it that gives the first
sorter unit's entry fields their reset. ``make signoff`` builds both and
signs off both, each with its own configuration. The ECO's layout is the one
to deliver.

The clean run
-------------

``make signoff SIGNOFF="signoff run -j 6 --record"`` ran in a fresh clone of
commit 87f3fe5 with build/ empty (4 h 21 min on 15 cores). It rebuilt both
layouts, then signed off the ECO while the 1.3 layout's own checks and
hand-off ran, and the 1.3 layout while the ECO's own checks ran. The ECO's
sign-off:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 659 s
   PASS  slack        42 of 42 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 3713 s
   PASS  mutants      2 of 2 items passed, 5234 s
   PASS  rtl          7 of 7 items passed, 5542 s
   PASS  drc          3 of 3 items passed, 6412 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       5 of 5 items passed, 576 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms-eco: 31 passed; not applicable: rebuilt, levels, record

Its goals: cells_added 55, cells_removed 61, cells_moved 0 and
cells_resized 0 against at most 55, 61, 0 and 0, and the frozen ports, pins,
pin order, outline, clock trees, placement and logic with 0 changes. The 1.3
layout's sign-off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1543 s
   PASS  power        5 of 5 items passed, 1661 s
   PASS  ir           2 of 2 items passed, 3596 s
   PASS  lvs          14 of 14 items passed, 4037 s
   PASS  mutants      2 of 2 items passed, 5483 s
   PASS  drc          3 of 3 items passed, 6416 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 495 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record

Both runs wrote their figures to runs/signoff.csv with ``--record``. The 1.3
layout's 16 figures are those of R7, and the ECO's row is new. Both
6_final.def files have the MD5 sums of the earlier clean run of 565b6e3 and
of the working build (``ddfabb40...`` for 1.3, ``6a1e2f05...`` for the ECO).

Our own checks passed in the same run. On the 1.3 layout and RTL: the
floorplan check, scan shift of all ten chains, the clock report, the
four-state reset check, the stop and restart record, the power-up bench
(480 passed, 32 listed misses) and its planted fault, the registers without
reset on both netlists (7,722 flops in 34 groups), their four-state check
(8 passed, 4 listed misses, 60 of 60 parts fired), the fire counts' and the
window check's planted faults, the hand-off views read back, and after the
sign-off the delivered constraints, the clock report with fill and the fill
timing at 8.333 ns. On the ECO's copy and layout (``make eco-checks``): the
registers without reset (7,378 flops in 33 groups) and their four-state check
(12 passed, 60 of 60 parts fired), the power-up bench (512 passed), XCHECK
PASS, STOP RECORD PASS, scan shift of all ten chains, the clock report, the
hand-off views read back with the delivered constraints (func slow setup
1.0622 ns and fast hold 0.0521 ns, each as in the sign-off), the clock report
on all four fill extractions and the fill timing (setup +0.805 ns floating,
+0.721 ns grounded, hold +0.052 ns, no limit broken).

Memory
------

Two earlier clean runs lost the ECO's sign-off to the kernel's
out-of-memory killer. The first, of 565b6e3, had a third sign-off started
beside the two of ``make signoff``. The second, of 408a5c2, had the machine
to itself, and both sign-offs reached their design rule checks together: the
last sample before the kill showed 48.3 GB in use of 48.3 GB, and the kernel
killed the ECO's main process (11.9 GB) after about 70 minutes. Each
sign-off of ``make signoff`` and ``make signoff-grade`` now takes a lock, so
that only one runs at a time while the other side's own checks go on. In the
clean run the memory in use peaked at 42.9 GB, with the release run of the
1.3 configuration beside it (below).

Power-up from random register state
-----------------------------------

The power-up bench (run record *Power-up from random start values*) ran its
sixteen runs on 32 seeds on each RTL in the clean run, 6 jobs each. On the
1.3 RTL (650 s; P pass, M listed miss failing on its listed cause alone):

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

On the ECO's copy (843 s, beside the 1.3 layout's sign-off):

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
   entry_after_reset     P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P

   512 passed, 0 listed misses, 0 failed

On the 1.3 RTL entry_after_reset failed on every seed, and only on its ENTRY
reads (seed 21: ``ENTRY_0_A at 0020 read 0d0029c7 where 00000000 was due
after a starved dwell aborted after rst_n, 16 of 16 words differ``). It is a
listed miss there, which must fail on that cause alone, and it passes on
every seed of the ECO's copy. The planted fault (the AGC's block counter
without its asynchronous reset) failed agc_hold on 21 of 32 seeds, so
``make powerup-fault`` passed.

The failure of release 1.3 from random starts (agc_hold, seeds 4 and 6 in
Verilator) was traced with the synchronizers left at their drawn values: the
sample logic synchronizer started at 0 behind a closed root gate, so
``smp_rst_n`` was low from time zero and never fell, and the AGC's block
counter behind ``u_cg_block`` kept its start value through the reset.
Silicon clears it by the level of the reset, so this was no defect.

Registers without reset
-----------------------

The list of the 7,722 flops without reset, by unit and register with their
reasons and checks, is kept in the *Plan*, Registers without reset, and
``make noreset-flops`` matches both netlists of each layout against it. Each
of the 36 checks counts the edges at which its antecedent holds, and all 60
parts held in the twelve runs on both RTLs (the rarest, the reciprocal's
logarithm stage, in few_cells alone). ``make noreset-check`` passed 8 runs
with 4 listed misses (``a_ring_invalid_entry`` in soft_resets, abort, flush
and dwell_port) on the 1.3 RTL, and 12 of 12 on the ECO's copy. Its planted
fault (a correlator that starts 16 samples early) failed the window check.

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
cells excepted) and its own goals.

The ECO's sign-off lists one mutant more that the locked bench misses than
R7 does (27 of 30 caught in all logic against 28, 19 of 20 in control):
``dms_sorter_insert.sv:126: u_sorter.u_low.mag is never reset``, the ECO's
own reset taken off the magnitudes. The locked bench runs from zeros, where
such a register reads 0 anyway. The power-up bench catches it: that mutant,
applied to a copy of the ECO's RTL and run with ``POWERUP_ONLY=entry_after_reset``
on seeds 1 to 8, failed all eight on its ENTRY reads (seed 1: ``ENTRY_0_B at
0021 read 00ef88f2 where 00000000 was due``, 8 of 16 words). The sign-off's
mutant check runs the locked bench only, so it stays a survivor there.

The grade
---------

``make signoff-grade`` ran on the clean build after ``make signoff`` (33
minutes). The grade's variant on the ECO's layout at 7.692 ns:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 235 s
   PASS  power        5 of 5 items passed, 408 s
   PASS  ir           2 of 2 items passed, 856 s
   OPEN  goals        4 of 7 items passed, 0 s
   figures: ... power_mw=26.072 period_ns=7.692 setup_slack_ns=0.42117 hold_slack_ns=0.052119 ...
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 11 passed; open: goals; not run: ...

The goals are open only on the three bench goals of the grade's pending
row, which the variant cannot measure since it runs no bench. Recovery is
+2.113 ns and the static drop 0.063% on VDD and 0.048% on VSS. Every
figure equals that of the grade's run on the clean build of 565b6e3, whose
ECO layout has the same MD5 sum.

The grade's own checks then passed on the same build:

* Timing models at 7.692 ns read back at both corners, and against the
  120 MHz ones 419 tables and 453 attributes with none differing, at each
  corner.
* Fill timing at 7.692 ns on the ECO's layout, both modes at three corners:
  func slow setup +0.421 ns (reference), +0.164 ns floating, +0.080 ns
  grounded, hold +0.052 ns at the fast corner, no slew or capacitance
  violation.
* Paths by class: no endpoint under 0.1 ns without fill or with floating
  fill. With grounded fill three correlator endpoints lie within 0.1 ns
  (worst +0.080 ns, ``u_corr.ring[2][2]`` to ``u_corr.g_acc[26].value[14]``),
  none negative, as on R7.
* Synchronizer settling at the slow corner: core_clk +6.537 ns at 7.692 ns
  (+7.178 ns at 8.333 ns), smp_clk +30.68 ns, ring_clk +47.57 ns.
* The twelve bench runs at 7.692 ns: 11 passed, stop_restart a listed miss
  at 51,912 core cycles, and the stop record at 7.692 ns passed with that
  listed miss (worst stop 3, worst restart 4).

Release runs
------------

Both release runs ran at 87f3fe5 on the clean build, with the
runs/signoff.csv that its sign-offs had written. The 1.3 configuration
(``signoff run signoff/moers_dms.toml --release``, 80 minutes, beside the
clean run's ECO sign-off):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3527 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels

The ECO's (``signoff run signoff/moers_dms_eco.toml --release`` with the
ECO's design, synthesis and results given by ``-D``, 68 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms-eco: 32 passed; not applicable: rebuilt, levels

Neither held a bar open. At a release of over 10,000 cells the sign-off
leaves the kit's extra DRC rules out; the clean run's sign-offs ran them.

Before and after
----------------

The ECO's layout against R7, from the sign-offs of the clean run and, at
7.692 ns, its grade's variant and fill timing:

==========================================  ==========  ==========
Figure                                      R7          R8 (ECO)
==========================================  ==========  ==========
Cells after synthesis                       53,564      53,334
Placed cells                                67,381      67,375
Cell area (um2)                             1,396,418   1,396,513
Wire length (um)                            4,216,460   4,220,693
Setup, func slow, 8.333 ns                  +1.062 ns   +1.062 ns
Hold, fast                                  +0.052 ns   +0.052 ns
Setup with floating / grounded fill         +0.805 /    +0.805 /
                                            +0.721 ns   +0.721 ns
Power, 120 MHz                              24.75 mW    24.75 mW
Static drop VDD, 120 MHz                    0.060%      0.060%
Mutants caught, all / control               28 / 19     27 / 19
Setup at 7.692 ns (grade)                   +0.421 ns   +0.421 ns
Setup at 7.692 ns, floating/grounded fill   +0.164 /    +0.164 /
                                            +0.080 ns   +0.080 ns
Power at 7.692 ns                           26.07 mW    26.07 mW
Static drop VDD at 7.692 ns                 not run     0.063%
Entry fields with power-up values in ENTRY  yes         no
==========================================  ==========  ==========

The ECO's synthesized netlist has 230 cells fewer than the 1.3 one, since
the field flops' reset pins need no tie cells there. The sign-off judges the
layout, where the ECO adds 55 buffers and removes 61 tie cells.

What was not run
----------------

No run models metastability, so every release count is the shortest case;
the *Interface* chapter gives the figures with one edge added for each
synchronizer. The power-up bench of this run kept the locked runs' clock
phases on every seed (they move with the seed since a62e359). The
mutant above was run by hand on eight seeds and is not part of any make
target.
