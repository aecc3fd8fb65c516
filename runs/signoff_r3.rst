Sign-off on the routed ECO (runs R2 and R3)
===========================================

R2 is the flow with the bounded clock tree of runs/cts.rst. Its whole
sign-off run (at commit d2dd05c, with the estimator's registers compared by
random runs) was stopped after 20 minutes, because one check had already
failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _115362_/A1 2.578 ns (at most 2.507), _100910_/Y 2.571 ns (at most 2.507)

Every check that had finished by then passed, slack among them. The net is
one ``a22oi_1`` driving a single ``o21ai_1`` over a long wire in the
estimator. The flow's last repair had kept 20% of each slew limit in hand on
estimated wires, but sign-off reads the slow corner on extracted wires with
12% more capacitance than the extraction rules give, and this net came 3%
over.

R3 adds a scripted ECO on the routed database right after detailed routing
(``flow/eco_routed.tcl``). It extracts the wires, holds the slew limit at
2.1 ns for its own session and repairs, then routes the changed nets again.
On R2's layout it added 2 buffers for slew and 33 hold buffers (hold margin
0.05 ns), rerouted 51 nets and ended with no routing violation. A first try
that only passed slew margins to the repair changed nothing, since the repair
acts only on pins that break a limit.

The whole sign-off run on R3 (commit b0e4d50, 57 minutes on 6 threads) gave

.. code-block:: text

   SIGNOFF PASS moers_dms: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It ran from a separate checkout, which has no lock folder beside it, so lock
was not compared there, and it wrote runs/signoff.csv with ``--record``. The
bench changes that followed were judged by the final whole run from the
project folder:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run (commit d7e9c7b, 56 minutes) judged the same R3 layout with the
final bench and compared lock and the recorded figures. Coverage was 99.2% of
lines and 98.1% of branches, and the bench caught 30 of 30 mutants and 17 of
20 in control logic.

===========================================  ================  ================
Figure                                       R1                R3
===========================================  ================  ================
setup slack, func, slow                      +1.304 ns         +1.054 ns
hold slack, worst of both modes, fast        +0.042 ns         +0.078 ns
recovery, func, slow                         +2.428 ns         +3.070 ns
removal, func, fast                          +0.211 ns         +0.253 ns
recovery and removal, shift                  +17.8, +8.0 ns    +21.9, +8.0 ns
core insertion, slow (clock report)          3.074 ns          1.857 ns
core skew, slow, macros included             0.838 ns          0.456 ns
sample insertion and skew, slow              1.704, 0.750 ns   1.305, 0.327 ns
ring skew, slow                              0.484 ns          0.306 ns
slew at register clock pins, typical         not recorded      118 ps
placed cells (fill and taps aside)           87,965            86,970
cell area                                    1,553,373 um2     1,546,593 um2
wire length                                  4,726,325 um      4,718,513 um
power on the workload                        92.8 mW           90.8 mW
static IR drop                               0.086%            0.090%
DRC violations, LVS                          0, pass           0, pass
sign-off verdict                             FAIL (3 checks)   PASS
===========================================  ================  ================

The clock figures are from ``make clock-report`` (nominal delays, extracted
wires), the rest from the sign-off runs. On R3 the scan shift simulation
passes on all ten chains, the clock report passes at both corners and the
floorplan check passes.
