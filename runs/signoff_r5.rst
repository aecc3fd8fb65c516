Sign-off of run R5
==================

R5 is the first layout of release 1.1: the RTL with 100 local clock gates,
the flow that places each gate beside its registers and builds the gated
tree, the sample pins on the notch edges and the merged GDS filled to the
kit's density rules, which the sign-off now runs. Synthesis gives 53,532
cells against 74,752 in R4 (run record *First synthesis*, Local clock gates).

Two trial runs came first, on a build of the same RTL before the notch pins
and the fill were merged. The whole sign-off run there failed only the rtl
check, on an RTL that read two arrays with per-element gated writes as
memories it cannot map

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 576 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

and the record check, whose figures were still R4's. The arrays became
packed vectors and the rtl check passed; the figure checks then ran with
``--record`` on that build and wrote runs/signoff.csv. The first
``make signoff`` from a clean checkout stopped in our own floorplan check:
``u_est.u_cg_residual_write`` stood 160 um from its registers, whose centroid
lies in the overlapping halos of ``u_resid`` and ``u_mid``, while the check
allowed only the way out of one halo. The check now takes the way out of the
union of the halos (136 um there), and a gate moved far from its bank still
fails it.

``make signoff`` from a clean checkout of commit cf0c9ed with an empty build
folder then gave (69 minutes in all, the sign-off command on 6
threads; excerpt)

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 644 s
   PASS  power        5 of 5 items passed, 740 s
   PASS  gatesim      24 of 24 items passed, 2172 s
   PASS  mutants      2 of 2 items passed, 2669 s
   PASS  drc          3 of 3 items passed, 3333 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 172 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels
   delivered SDC check func slow: pass
   delivered SDC check func fast: pass
   delivered SDC check shift slow: pass
   delivered SDC check shift fast: pass

================================================  ================  ================
Figure                                            R4                R5
================================================  ================  ================
cells after synthesis (sign-off count)            74,752            53,532
setup slack, func, slow                           +0.998 ns         +1.022 ns
hold slack, worst of both modes, fast             +0.072 ns         +0.045 ns
recovery, func, slow                              +2.270 ns         +2.388 ns
removal, func, fast                               +0.231 ns         +0.243 ns
recovery and removal, shift                       +23.5, +8.0 ns    +20.4, +7.8 ns
excepted endpoints (of those timed)               18,198 of 55,857  18,114 of 55,645
core insertion and skew, slow (clock report)      1.765, 0.447 ns   2.234, 0.419 ns
sample insertion and skew, slow                   1.114, 0.293 ns   1.309, 0.230 ns
ring skew, slow                                   0.334 ns          0.233 ns
slew at register clock pins, typical              82 ps             64 ps
placed cells (fill and taps aside)                86,092            65,655
cell area                                         1,552,756 um2     1,381,139 um2
wire length                                       4,725,284 um      4,189,789 um
power on the workload                             98.0 mW           24.2 mW
registers, clock network, logic, SRAMs            63.1, 30.9,       14.1, 6.6,
                                                  2.8, 1.2 mW       2.3, 1.2 mW
static IR drop, VDD                               0.113%            0.057%
DRC violations, LVS                               0, pass           0 with density,
                                                                    pass
================================================  ================  ================

Recovery and removal are the worst over every asynchronous reset endpoint.
The clock figures come from the project's clock report in the same run, each
corner on its own parasitics. The power figures are the sign-off's, on the
same workload and settings as R4 (whole run, typical corner); the split by
group comes from ``make power-units`` on its instance power (run record
*Power by unit and register load shares of R4*, After the local clock gates).

Our own scripts passed in the same run: the floorplan check (with the
starting utilization open as listed), the scan shift simulation of all ten
chains, the clock report at both corners, the four-state reset check, the
stop and restart record, the hand-off views with their read-back, and the
delivered constraints against the sign-off's slacks.

The bench caught 28 of 30 mutants and 19 of 20 in control logic; the
sign-off set two aside and redrew them. The three survivors (the estimator's
merge push window bound, the reset of the recursion's lane tags and the
reset term of the recursion's clock gate) change no port in the bench's
runs, and each is killed by a check in the estimator's unit bench
(*Channel estimator*, Verification), which the sign-off's draw does not run.
Coverage was 97.5% of lines and 94.1% of branches. Hold slack fell to +0.045
ns at the fast corner, counted after the 0.05 ns hold uncertainty. The starting utilization over the frozen L is 48.0% (47.3% placed,
by the sign-off) and stands open in signoff/pending. The frozen, rebuilt and
levels checks have nothing to judge here.


Release run
-----------

``signoff run signoff/moers_dms.toml --release`` ran in the same clean
checkout of cf0c9ed on its R5 build (33 minutes on 6 threads) and ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1433 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 165 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels
