Sign-off of run R4
==================

R4 is the layout of the narrowed crossing bounds. The functional constraints
now start each bound between two clocks at the registers that launch the
crossing, so synthesis ran again (74,752 cells against 74,666 in R3) and the
whole flow followed. Detailed routing then left one violation that R3 did not
have:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net16100
           bbox = (346.5600, 1101.2200) - (347.2000, 1102.1000) on Layer TopMetal1

The net is a repair buffer's output that runs north on TopMetal1 over
``u_mid`` and ``u_resid``. The router jogged it inside its one-gcell guide,
and the two pieces of the same net stood too close. Sixty-four passes, another
seed and a reroute of the net alone left it in place. With the net's guides
one gcell wider on each side it routed clean, so the routed ECO now does that
for every net that a routing violation names, up to three rounds, and R4
ends with no router violation.

A sign-off run of the layout checks on R4 (everything but the bench, coverage,
mutants, netlist simulation, power and faults) passed 20 checks, DRC and LVS
among them; its goals check could not judge the bench figures, which that run
did not measure. A run of the bench, size, placement, routing, slack,
exceptions, power and IR checks then wrote runs/signoff.csv with
``--record``. The planted faults were run on their own, and all five were
caught:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 391 s

The first of those runs failed the fault build of the one-flop synchronizer
(``IFP-0077 -die_area must have at least 4 vertices``), because the outline
variable that the fault layout used had been renamed; it now reads the layout
settings.

``make signoff`` from a clean checkout of commit 69749e6 rebuilt R4, whose
routed DEF came out identical to the one judged above, and gave (68 minutes
in all, the sign-off command on 6 threads; excerpt)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 291 s
   PASS  gatesim      24 of 24 items passed, 1711 s
   PASS  mutants      2 of 2 items passed, 2625 s
   PASS  drc          3 of 3 items passed, 3368 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 158 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels
   delivered SDC check func slow: pass
   delivered SDC check func fast: pass
   delivered SDC check shift slow: pass
   delivered SDC check shift fast: pass

================================================  ================  ================
Figure                                            R3                R4
================================================  ================  ================
setup slack, func, slow                           +1.054 ns         +0.998 ns
hold slack, worst of both modes, fast             +0.078 ns         +0.072 ns
recovery, func, slow                              +3.070 ns         +2.270 ns
removal, func, fast                               +0.253 ns         +0.231 ns
recovery and removal, shift                       +21.9, +8.0 ns    +23.5, +8.0 ns
excepted endpoints (of 55,857 timed)              43,306            18,198
core insertion and skew, slow (clock report)      1.938, 0.481 ns   1.765, 0.447 ns
sample insertion and skew, slow                   1.346, 0.337 ns   1.114, 0.293 ns
ring skew, slow                                   0.311 ns          0.334 ns
slew at register clock pins, typical              118 ps            82 ps
placed cells (fill and taps aside)                86,970            86,092
cell area                                         1,546,593 um2     1,552,756 um2
wire length                                       4,718,513 um      4,725,284 um
power on the workload                             90.8 mW           98.0 mW
static IR drop, VDD                               0.090%            0.113%
DRC violations, LVS                               0, pass           0, pass
================================================  ================  ================

The R3 clock figures are those of the clock report with the per-corner
parasitics, run again on R3; the report of the time read 1.857 and 0.456 ns
for the core with one set of wires at both corners. The sign-off figures are
from the runs named above. Power rose by 7.1 mW, 6.9 mW of it in the
clock network: R4's tree uses 1,219 buffers of the eight-fold size and 174 of
the sixteen-fold one, against 427 and 89 in R3, which shortens the insertion
and the clock slew. No limit binds power, and the tree was left as the tree
builder made it.

Our own scripts passed in the same run: the floorplan check, the scan shift
simulation of all ten chains, the clock report at both corners, the four-state
reset check, the stop and restart record, the hand-off views with their
read-back, and the delivered constraints against the sign-off's slacks.

The delivered constraints, read with the delivered netlist and parasitics and
without the sign-off's helper, gave the sign-off's worst slacks within
0.3 ps (func slow setup 0.9982 and hold 0.2239 ns, fast hold 0.0718 against
0.0721 ns; shift slow setup 12.6563 against 12.6566 ns). Coverage was 99.2% of
lines and 98.1% of branches, and the bench caught 30 of 30 mutants and 18 of
20 in control logic (one proved equivalent, one set aside). The frozen,
rebuilt and levels checks have nothing to judge here, since the project has
no ECO freeze, no committed views and no hardened blocks.


Release run
-----------

``signoff run signoff/moers_dms.toml --release`` ran in the same clean
checkout of 69749e6 on its R4 build (36 minutes on 6 threads) and ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1627 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       5 of 5 items passed, 172 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels

It held no bar open. At a release of this size it ran 590 of the deck's
rules, where the run of ``make signoff`` ran all 862 and passed them. Neither
run checked metal density.
