First whole sign-off run (run R1)
=================================

The sign-off command ran whole on the R1 layout, in ``func`` and ``shift`` at
the slow, typical and fast corners, on 6 threads in 61 minutes, at commit
89fba5f with the configuration of that time. Its verdict:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail listed: 1 [[allow]] names that match no finding: constant_output scan_out*
   FAIL  rtl          5 of 6 items passed
           fail registers: 318 of 14010 registers' next states differ from the RTL: u_est.delta[0], ... and 313 more
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for moers_dms: run once with --record, and commit it
   SIGNOFF FAIL moers_dms (not signed off): 27 passed; failed: rtl, structure, record

Every other check passed, among them slack, electrical, clocks, crossings,
equivalence, gate-level simulation, coverage, mutants, antenna, the grid,
static IR drop, DRC and LVS.

Causes and fixes
----------------

structure
   The configuration still allowed constant scan outputs, which the RTL has
   until the chains are stitched. The routed netlist is stitched, so the
   allowance matched nothing. It was removed.

rtl
   All 318 registers lie in the estimator (``mac_re``, ``mac_im``,
   ``energy``, ``delta``, ``h_old``, ``t_hold``, the FFT push registers and a
   few more). The same report lists 22 registers of the RTL without a partner
   in the netlist, ``u_est.u_gram.y[15]`` and the six low bits of
   ``u_est.u_gram.post_in``. Nothing reads ``y[15]``, and the rounding shift
   of at least 7 bits after adding half an LSB discards the low bits of
   ``post_in``, so synthesis removes them. The check cannot pair the registers
   that they feed by proof. The equivalence proof of the placed netlist
   against the RTL (CI) covers the estimator, so the estimator's registers are
   now listed as moved by synthesis, and the check compares them by its
   random runs.

record
   There was no run table for the check yet. The next whole run writes it
   with ``--record``.

Figures
-------

==========================================  ===============================
Figure                                      R1 (sign-off extraction)
==========================================  ===============================
setup slack, func, slow                     +1.304 ns (FFT read tag to butterfly)
hold slack, func, fast                      +0.042 ns (into ``u_resp`` A_DIN)
recovery, func, slow                        +2.428 ns (core control reset)
removal, func, fast                         +0.211 ns (core control reset)
recovery, shift, slow                       +17.825 ns (``rst_n``)
removal, shift, fast                        +8.043 ns (``rst_n``)
setup slack, shift, slow                    +12.422 ns
hold slack, shift, fast                     +0.042 ns
core clock arrival at port registers, slow  3.03 ns
static IR drop                              0.086% (1.04 mV)
power on the workload                       92.8 mW
DRC violations, LVS                         0, pass
coverage, lines and branches                99.0%, 97.9%
mutants caught, all and control             30 of 30, 15 of 20
==========================================  ===============================

Requirement 1 holds on R1: recovery and removal are met on every
asynchronous reset endpoint in both modes at every corner. The clock trees of
R1 missed the specification's insertion and skew (runs/cts.rst), which the
sign-off command does not judge in that form, so R2 replaced them.

Not judged by this run: the insertion and skew limits (``make
clock-report``), the scan chains (``make scan-sim``) and the starting
utilization (``make check-floorplan``). The IR drop note says the supplies
were taken as ideal over the 28 TopMetal2 pin shapes of each rail.
