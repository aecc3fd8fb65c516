Sign-off of run R7
==================

R7 is the layout of release 1.3. It has the RTL, netlist (53,564 cells),
outline and floorplan of release 1.2, and is built for the 130 MHz grade of
the core clock: the flow reads the functional constraints at 7.692 ns, and the
routed ECO keeps 3% of the period and 20% of each capacitance limit in hand
for the metal fill. The table of paths that decided this is in the run record
*Paths at the 130 MHz grade*.

Periods of the runs
-------------------

The sign-off of ``make signoff`` and every check of release 1.2 ran at the
requirements' 8.333 ns. The grade's variant (``make signoff-grade``: timing,
power, placement and goals), the fill timing with ``FILL_CORE_PERIOD=7.692``,
the paths by class, the synchronizer report's second column, ``make
sim-grade`` and the stop and restart record with ``STOP_PERIOD=7.692`` ran at
7.692 ns. The clock reports do not depend on the period.

Trial run
---------

A whole ``make signoff`` of the layout in the working build (58 minutes)
passed every check but ``record``, whose figures were still those of R6:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 741 s
   PASS  power        5 of 5 items passed, 856 s
   PASS  lvs          14 of 14 items passed, 1147 s
   PASS  drc          3 of 3 items passed, 2869 s
   PASS  faults       5 of 5 items passed, 287 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 24.752, recorded as 24.249 (within 0.485)
   SIGNOFF FAIL moers_dms (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The grade's variant on the same layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 164 s
   PASS  clocks       22 of 22 items passed, 286 s
   PASS  sdc          22 of 22 items passed, 286 s
   PASS  power        5 of 5 items passed, 294 s
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 10 passed; open: goals; not run: ...

Its goals check holds the period goal (``period_ns`` 7.692, the core clock's,
which design.json lists first) and both outline goals and the power goal.
The three bench goals have no figure in this variant and stand in its
pending list. The bench at 7.692 ns gives them: 52,906 estimate cycles (the
estimate's cycles do not depend on the period), and a worst stop of 3 and
restart of 4 cycles in the stop and restart record, whose stop_restart run
takes 51,912 core cycles against its bound of 50,000. That length is a listed
miss: ``make sim-grade`` passes the other eleven runs, and the stop_restart
run fails on that mismatch alone.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit 52857e1 with an empty build
folder, the sign-off command on 6 threads with ``--record``, gave (excerpt)

.. code-block:: text

   utilization over the L at the floorplan: 53.1%
   floorplan check: pass
   scan: all 10 chains shift
   clock report: PASS
   XCHECK PASS
   STOP RECORD PASS
   Hand-off views read back
   PASS  bench        17 of 17 items passed, 181 s
   PASS  slack        42 of 42 items passed, 754 s
   PASS  power        5 of 5 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 3318 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 178 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record
   delivered SDC check func slow: pass
   delivered SDC check shift fast: pass
   floating: clock report: PASS
   grounded: clock report: PASS
   fill timing: PASS

Its figures equal the trial's, and its final DEF is byte-identical to the
working build's, which was built from an earlier commit with the same flow
inputs and whose DEF was written again by the new DEF rule: two builds give
the same DEF.

``make signoff-grade`` on the same build then gave (excerpt)

.. code-block:: text

   PASS  slack        42 of 42 items passed, 146 s
   PASS  clocks       22 of 22 items passed, 236 s
   PASS  sdc          22 of 22 items passed, 236 s
   PASS  power        5 of 5 items passed, 256 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 10 passed; open: goals; not run: ...
   fill timing: PASS
   core_clk                9       7.1779       6.5369  u_dwell.u_hold_ack_sync
   MISS test=stop_restart,seed=1 at 7.692 ns, listed: 399250.2 ns MISMATCH stop_restart took 51904 core cycles
   11 passed, 1 listed misses, 0 failed
   STOP RECORD PASS with listed misses

The goals left open are the three bench goals of the grade's pending row;
the period, outline and power goals passed. Every check that the grade asks
for passed: setup +0.421 ns, hold +0.052 ns, power 26.07 mW at 7.692 ns.

Figures
-------

===============================================  ================  ================  ================
Figure                                           R6, 8.333 ns      R7, 8.333 ns      R7, 7.692 ns
===============================================  ================  ================  ================
setup slack, func, slow                          +0.898 ns         +1.062 ns         +0.421 ns
setup, func, typical and fast                    +3.511, +3.832    +3.557, +3.849    +2.916, +3.208
hold slack, worst of both modes (fast)           +0.069 ns         +0.052 ns         +0.052 ns
recovery, func, slow                             +2.047 ns         +2.754 ns         +2.113 ns
removal, func, fast                              +0.186 ns         +0.196 ns         +0.196 ns
recovery and removal, shift                      +23.3, +8.0 ns    +21.0, +8.0 ns    +21.0, +8.0 ns
synchronizer settling, core_clk (worst)          +7.329 ns         +7.178 ns         +6.537 ns
synchronizer settling, smp_clk, ring_clk         +30.77, +47.63    +30.68, +47.57    +30.68, +47.57
core insertion and skew, slow, no fill           2.014, 0.361 ns   2.017, 0.350 ns   same
core insertion and skew, slow, floating fill     2.125, 0.333 ns   2.170, 0.375 ns   same
core insertion and skew, slow, grounded fill     2.194, 0.303 ns   2.264, 0.376 ns   same
sample insertion and skew, slow                  1.445, 0.229 ns   1.432, 0.204 ns   same
ring skew, slow                                  0.231 ns          0.208 ns          same
power on the workload                            24.2 mW           24.8 mW           26.1 mW
sequential, clock, combinational, SRAMs          14.1, 6.6,        14.0, 7.0,        14.8, 7.5,
                                                 2.3, 1.2 mW       2.5, 1.2 mW       2.6, 1.2 mW
static IR drop, VDD and VSS                      0.051%, 0.061%    0.060%, 0.046%    not run
cells after synthesis                            53,564            53,564            same
placed cells (fill and taps aside)               66,195            67,381            same
cell area                                        1,385,093 um2     1,396,418 um2     same
utilization of the core, placed                  52.1%             52.4%             same
wire length                                      4,232,607 um      4,216,460 um      same
global route overflow (tracks on edges)          124 on 89         70 on 38          same
Metal1, Metal2, Activ, corner window             27.0, 27.0,       27.2, 26.7,       same
                                                 25.7%             25.8%
DRC violations (with density), LVS               0, pass           0, pass           same
===============================================  ================  ================  ================

The R6 figures with fill and of the synchronizers come from ``make
fill-timing``, ``make clock-report-fill`` and ``make sync-slack`` run on the
R6 build for this release. Synchronizer settling is the worst setup slack from
a synchronizer's first stage to its second, at the slow corner. The window
densities are measured with KLayout on the filled GDS over the window at the
notch's corner, (1920, 766) to (2720, 1566).

Fill timing of R7 (worst over both modes, ns):

======  ===========  ===============  ===============  =====================
Period  Fill         Setup slow       Hold fast        Slew and capacitance
                                                       violations
======  ===========  ===============  ===============  =====================
8.333   none         +1.062           +0.052           0
8.333   floating     +0.805           +0.091           0
8.333   grounded     +0.721           +0.095           0
7.692   none         +0.421           +0.052           0
7.692   floating     +0.164           +0.091           0
7.692   grounded     +0.080           +0.095           0
======  ===========  ===============  ===============  =====================

The typical corner is nowhere the worst (setup at least +2.79 ns and hold
+0.154 ns at 7.692 ns). The grounded bound meets at both periods, so no path
is listed against it. R6 had failed at 7.692 ns with fill (-0.037 ns
floating, -0.052 ns grounded), and its ``u_est.u_fft.out_bottom[10]`` and
``[15]`` had broken the 0.300 pF limit with fill. In R7 the ECO's
capacitance margin put a buffer after ``out_bottom[10]``, which now drives
15 fF, and gave ``out_bottom[15]`` the two-fold flop, whose limit is 0.600 pF
(0.337 pF with grounded fill).

What moved
----------

Building for 7.692 ns sized the correlator's segment: its worst path is 31
levels deep, not 33, with 0.16 ns more slack at 8.333 ns. Recovery gained
0.7 ns: the worst recovery path from the core control reset synchronizer
passes 15 cells, against 24 in R6. The repair's extra
sizing added 1,186 placed cells and 11,325 um2 of cell area, and the clock
network's power rose by 0.45 mW at 120 MHz. Hold lost 17 ps at the fast
corner and ends at 0.052 ns, against the 0.05 ns margin of the flow. The
global route overflow fell to 70 tracks on 38 edges, with free tracks left,
and detailed routing is clean. At the grade the power rises to 26.1 mW, in
proportion to the core clock, and stays far below the 60 mW goal. IR drop
was not run at the grade; at 120 MHz it is 0.060%.

Release run
-----------

``signoff run signoff/moers_dms.toml --release`` ran in the same clean
checkout of 52857e1 on its R7 build (39 minutes on 6 threads, beside the
grade's run), with the runs/signoff.csv that the clean run had written, and
ended

.. code-block:: text

   PASS  slack        42 of 42 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  faults       5 of 5 items passed, 326 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels

It held no bar open; the grade's pending row names only the grade's variant.
At a release of over 10,000 cells it leaves the kit's extra DRC rules out,
which the run of ``make signoff`` ran with the density rules.
