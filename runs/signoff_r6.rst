Sign-off of run R6
==================

R6 is the layout of release 1.2: the gated netlist of release 1.1 in the
outline O1 (a 2,720 x 1,566 um box with the 480 x 520 um notch, run record
*Outline of release 1.2*), with one RTL change, the reset term in the enables
of five configuration gates (design review Q1). Synthesis gives 53,564 cells,
and the floorplan check measures 53.1% over the L at the floorplan.

Trial run
---------

A whole ``make signoff`` of the same commit's content in the working build
(``--record``, 60 minutes) passed every check but one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2696 s
           fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio
           for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2320.00, 1166.00) in moers_dms
   SIGNOFF FAIL moers_dms (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, record

The window is the one at the notch's corner, (1920, 766) to (2720, 1566),
where the notch takes 39% of the area. It held 24.88% of Metal1: 141,214 um2
of the cells' and rails' Metal1 and only 17,999 um2 of fill. The free area
beside the cells in that window was 62,201 um2, mostly the halo of the
crossing buffer, and rows of free strips 2.4 um high between the Metal1 rails
there held no fill at all. The cause was in ``flow/fill.py``: KLayout's
``fill_region`` returns the leftovers of the polygons in which it placed
tiles apart from the polygons in which it placed none, and the fill passed
only the first on to its next, smaller shape. A strip too low for the first
5 um square was therefore never offered to the 5 x 2, 5 x 1 and 1 um shapes.
Untouched polygons now go on to the next pass as well (design review Q4).

=============================================  ============  ============
Corner window (1920, 766) to (2720, 1566)      before        after
=============================================  ============  ============
Metal1 fill in the window                      17,999 um2    31,779 um2
Metal1 with fill                               24.88%        27.03%
Metal1 fill over the whole L                   3.6%          6.7%
=============================================  ============  ============

The kit's density rules then passed on the refilled GDS
(``run_drc.py --density_only``, 6 minutes). Metal2 to Metal5 gained about
half a point of fill each, and Activ and the top metals did not change.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit c559d3d with an empty build
folder gave (60 minutes in all, the sign-off command on 6 threads;
excerpt)

.. code-block:: text

   floorplan check: pass                 (utilization over the L at the floorplan: 53.1%)
   scan: all 10 chains shift
   clock report: PASS
   XCHECK PASS
   STOP RECORD PASS
   Hand-off views read back
   PASS  slack        42 of 42 items passed, 375 s
   PASS  bench        17 of 17 items passed, 505 s
   PASS  power        5 of 5 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 2166 s
   PASS  drc          3 of 3 items passed, 2707 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 130 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record
   delivered SDC check func slow: pass
   delivered SDC check shift fast: pass

The layout equals the trial build's: the DEFs differ only in a header line
and in the routing blockages over the notch, which the trial's DEF, written
again from the final database by ``make``, carried and the flow's own did
not.

================================================  ================  ================
Figure                                            R5                R6
================================================  ================  ================
bounding box                                      2,720 x 1,720 um  2,720 x 1,566 um
die (box) area                                    4,678,400 um2     4,259,520 um2
area of the L                                     4,428,800 um2     4,009,920 um2
core area                                         4,583,309 um2     4,164,788 um2
starting utilization over the L (floorplan)       48.0%             53.1%
utilization of the core, placed (sign-off)        47.3%             52.1%
cells after synthesis (sign-off count)            53,532            53,564
placed cells (fill and taps aside)                65,655            66,195
cell area                                         1,381,139 um2     1,385,093 um2
wire length                                       4,189,789 um      4,232,607 um
global route overflow (tracks on edges)           101 on 70         124 on 89
setup slack, func, slow                           +1.022 ns         +0.898 ns
hold slack, worst of both modes, fast             +0.045 ns         +0.069 ns
recovery, func, slow                              +2.388 ns         +2.047 ns
removal, func, fast                               +0.243 ns         +0.186 ns
recovery and removal, shift                       +20.4, +7.8 ns    +23.3, +8.0 ns
core insertion and skew, slow (clock report)      2.234, 0.419 ns   2.014, 0.361 ns
sample insertion and skew, slow                   1.309, 0.230 ns   1.445, 0.229 ns
ring skew, slow                                   0.233 ns          0.231 ns
power on the workload                             24.2 mW           24.2 mW
sequential, clock, combinational, SRAMs           14.1, 6.6,        14.1, 6.6,
                                                  2.3, 1.2 mW       2.3, 1.2 mW
static IR drop, VDD and VSS                       0.057%, 0.047%    0.051%, 0.061%
Metal1, Metal2, Activ in the notch's corner       not measured      27.0%, 27.0%,
window                                                              25.7%
DRC violations (with density), LVS                0, pass           0, pass
================================================  ================  ================

Recovery and removal are the worst over every asynchronous reset endpoint.
The clock figures come from the project's clock report in the same run, each
corner on its own parasitics. Power is the sign-off's on the workload (whole
run, typical corner), by its own groups. The corner window's densities were
measured with KLayout on the filled GDS, over the same window that the deck
flagged in the trial.

The smaller outline moved little. Setup lost 0.12 ns. The worst path is
the correlator's accumulator (``u_corr.ring[1][2]`` to
``u_corr.g_acc[25].value[29]``), as in R5. Hold gained 24 ps and ends
at the pins of ``u_codes``, and the core tree is 0.22 ns shorter. The overflow stays in the FFT banks' channel at
the west edge, with free tracks left, and detailed routing is clean. The
power is unchanged, since the registers and their activity are.

The run wrote runs/signoff.csv with ``--record``, so its record check had
nothing to compare, and the release run below compared its figures with that
file. The goals held the limits' outline (die area at most 4,678,400 um2),
our own 1.2 outline (at most 4,259,520 um2) and the power goal (24.2 mW
against 60 mW). The drc check ran 862 rules and the density rules with no
marker, lvs compared 196,998 instances and 66,757 nets, and antenna and
routing found nothing.

Our own scripts passed in the same run: the floorplan check (53.1% over the
L, within 1.5 points of 53%), the scan shift simulation of all ten chains, the
clock report at both corners, the four-state reset check, the stop and
restart record (48,267 core cycles, worst stop 3, worst restart 4), the
hand-off views with their read-back, the delivered constraints against the
sign-off's slacks, and ``make fill-timing``, whose figures equal those of the
trial build (run record *Metal fill in extraction and timing*, Release layout
R6). Coverage was 97.5% of lines and 94.1% of branches (67 branches
unreached, one more than R5: the zero search length, which only the missing
reset of design review Q1 had reached). The bench caught 28 of 30 mutants and
19 of 20 in control logic; the survivors are listed in the README.

Release run
-----------

``signoff run signoff/moers_dms.toml --release`` ran in the same clean
checkout of c559d3d on its R6 build (30 minutes on 6 threads), with the
runs/signoff.csv that the clean run had written, and ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1391 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 145 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels

It held no bar open. At a release of over 10,000 cells it leaves the kit's
extra DRC rules out, which the run of ``make signoff`` ran with the density
rules.
