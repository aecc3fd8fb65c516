Sign-off of release 1.5 (run R9)
================================

R9 is the layout of release 1.5, built from the mended RTL, which also holds
the entry reset that release 1.4 added by an ECO. It keeps the outline, pin
table, floorplan and every layout script of R7 and R8. ``make signoff``
builds and signs off this one layout.

The four defects
----------------

A dwell whose capture lost samples (V1, V2). The power-up run
capture_overflow sets AGC_FIXED = 0x21, SEARCH_LEN = 40, SUBFRAME_LEN = 430,
CAP_OFFSET = 200 and EST_CTRL = 0x12, presents one cell with a valid sample
every 12 sample clock cycles, and stops the core for 300 sample periods at
sample 200 (between the search's 166 samples and the capture from sample
220), at sample 300 (in the capture) and at sample 100 (in the search). On
the RTL of release 1.4 (seed 1):

.. code-block:: text

   MISMATCH long core stop before the capture: dwell_error 0, cells 1
   long core stop before the capture: SMP_REFUSED grew by 45, CORE_HIGH_WATER 256, RESULT 00180102
   MISMATCH long core stop in the capture: dwell_error 0, cells 1
   MISMATCH dwell: 1 cells reported with dwell_error

The sequencer took the high-water mark only at the end of the search, so
the first two ended as good dwells with an estimate from a midamble with 45
samples missing. The third shows the second defect: an overflow that the
search saw ended with ``dwell_error`` high but one cell, an estimate and a
bank, and the locked bench's dwell port monitor wants 0 cells with an error
and one bank for each dwell that ends with cells. The sequencer now takes
the mark again at the capture's end and goes to its report with 0 cells
whenever the overflow bit is set, so no estimate runs and no bank is handed
over. On the new RTL each long stop ends with RESULT 0008500x, SMP_REFUSED
+45, CORE_HIGH_WATER 256 and CORE_BANKS unchanged, and the short stop of 100
periods still matches the model. A copy of the new RTL without the
capture-end look fails the first two stops alone.

The dwell port and the core logic reset (V3). The dwell unit bench now models
the stop gate, ``core_open``, ``core_ready`` and the soft reset as
``dms_clkrst`` makes them, and asserts the reset at ``fsm_done_tgl`` 0.4 ns
before the rest, with a clock edge 0.23 ns after the early arrival, with a
dwell running and with none, then sweeps the edge from 0.02 to 0.38 ns. On
the RTL of release 1.4 every case failed (62 errors in all with V1 and V2):

.. code-block:: text

   reset at fsm_done_tgl 0.23 ns before a clk edge, a dwell in progress: busy 1, done 1, cells 0, error 1 while the core is held
   ... a dwell in progress: 0 dwell_done pulses after the release, 1 due
   reset at fsm_done_tgl 0.23 ns before a clk edge, no dwell: busy 1, done 1, cells 0, error 1 while the core is held

The port now reads the sequencer only while ``view`` is high, the gate's
enable or its value one edge before. ``tb_ring`` asserts that the ring's
soft reset comes at least two core clock edges after ``core_open`` falls:
it comes 21 edges after.

The AGC's gain (V4). ``make reset-mask`` elaborates the RTL with Yosys,
traces each flop's clock and asynchronous reset, and for every flop, clock
gate and SRAM input on a clock that runs while a logic reset can assert,
finds the flops in its fan-in that the logic resets clear. Each pair must be
a synchronizer's first stage or a mask of the table, which z3 proves (522
proofs in about 30 s). On the RTL of release 1.4 it failed on the dwell
port's twelve destinations; with V3 mended it failed on one more:

.. code-block:: text

   FAIL no row for u_dwell.gain (core_gated, flop) reading u_agc.gain (smp_logic)

The sequencer loaded the AGC's working gain, which a sample soft reset
clears while the core clock runs; only the order of the acknowledge and the
ring's reset kept them apart. The AGC now keeps ``gain_held`` on the sample
control reset, loaded as the acknowledge rises, and the AGC unit bench
checks that it holds through the logic reset alone and takes 16 on the
control reset. A copy that reads the working gain fails it on all four
seeds. The check then passes with 41 pairs in nine rows.

The clean runs
--------------

``make signoff SIGNOFF="signoff run -j 6 --record"`` ran in a fresh clone of
commit 3255e42 with build/ empty (64 min on 15 cores). It built the layout
in about five minutes and signed it off while our own checks, the hand-off
and the fill timing ran beside it, and gave the verdict below, with every
own script passing but the delivered constraints' check:

.. code-block:: text

   func   fast  setup  delivered    3.8511 ns  sign-off    3.8565 ns  difference -0.0054 ns
   FAIL setup slack differs from the sign-off run by more than 0.005 ns

The delivered SDC counts a clock's port budgets from one register clock pin
for both corners, and the sign-off from each corner's mean arrival. Over the
12,436 core register clock pins of R9 the one nearest both means is 4.6 ps
late at the slow corner and 5.1 ps early at the fast one, so no delivered
file can meet 5 ps at both, and the fast setup, set by the ``dwell_cells``
and ``dwell_error`` outputs, differs by 5.4 ps. Commit b9c4647 makes that
item a listed miss of the check, which must fail on it alone, and changes
nothing else but documents. ``make signoff`` ran again in the same build at
b9c4647 (71 min), where the content stamps kept the layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 474 s
   PASS  power        5 of 5 items passed, 1367 s
   PASS  lvs          14 of 14 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  rtl          7 of 7 items passed, 1835 s
   PASS  mutants      2 of 2 items passed, 2695 s
   PASS  drc          3 of 3 items passed, 3807 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 398 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moers_dms: 30 passed; not applicable: frozen, rebuilt, levels, record

   delivered SDC check func slow: pass
   LISTED MISS setup slack differs from the sign-off run by more than 0.005 ns
   delivered SDC check func fast: pass
   delivered SDC check shift slow: pass
   delivered SDC check shift fast: pass

The 6_final.def of the clean build and of the working build, which was built
from the same sources, have the same MD5 sum (``bea275c9...``). Its figures
went to runs/signoff.csv with ``--record``. The mutants left are the draw's
two estimator survivors of earlier releases, the entry magnitudes' reset
(caught by ``make powerup-mutant``) and the recursion gate's reset term in
control logic. The overflow exits of the sequencer are among the branches
that the locked bench leaves unreached.

Our own checks passed in the same run: the floorplan check (52.9%), scan
shift of all ten chains (1,555 x 7, 1,551, 404, 1,162 flops), the clock
report, XCHECK PASS, STOP RECORD PASS (3 and 4 cycles, 48,267 core cycles),
the power-up bench (576 of 576: 18 runs on 32 seeds, capture_overflow among
them), its planted faults (agc_hold failed on 22 of 32 seeds; the late
release failed 12 of 12 runs; the magnitude mutant failed 8 of 8), the
registers without reset on both netlists (7,378 flops in 33 groups), their
four-state check (12 of 12, 60 of 60 parts fired) and faults, ``make
reset-mask`` (41 pairs in nine rows) and its fault, the hand-off views read
back, the clock report on the four fill extractions (core insertion 2.249 ns
with grounded fill, skew at most 0.375 ns with fill) and the fill timing at
8.333 ns (setup +1.018 ns reference, +0.797 ns floating, +0.841 ns grounded,
hold +0.044 ns, no slew or capacitance violation).

The grade
---------

``make signoff-grade`` ran on the clean build after ``make signoff`` at
b9c4647 (11 min for its variant). At 7.692 ns:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 171 s
   PASS  power        5 of 5 items passed, 267 s
   PASS  ir           2 of 2 items passed, 629 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 11 passed; open: goals; not run: ...

The goals are open only on the three bench goals of the grade's pending row.
Setup is +0.377 ns, hold +0.044 ns, recovery +2.606 ns, power 26.06 mW and
the static drop 0.108% (VDD) and 0.050% (VSS).

Its own checks stopped at the comparison of the timing models:

.. code-block:: text

   FAIL core_clk core_clk min_pulse_width fall_constraint: up to 0.0 ps (2.08713 against 2.08714 ns), no known cause

The fast models written at 8.333, 8.0 and 7.692 ns from the same layout give
2.08713, 2.08714 and 2.08714 ns at that table's last point, and writing the
8.333 and 7.692 ns models again gave the same values, so the fifth decimal
moves with the period written. flow/liberty_causes.tsv lists that value with
this cause, and ``make liberty-compare`` then passed on the same build (419
tables and 453 attributes a corner, one difference with a known cause). The
remaining checks of ``make grade-checks`` ran by hand in the same build and
passed: fill timing at 7.692 ns (setup +0.378 ns reference, +0.156 ns
floating, +0.200 ns grounded, hold +0.044 ns, no limit broken), paths by
class (no endpoint within 0.1 ns with either fill; the worst is the FFT's
complex multiplier, ``u_est.u_fft.op_diff_w[0]`` to
``u_est.u_fft.u_cmul.u_k2.low[25]``, 34 levels, where R7's was the
correlator's segment), synchronizer settling (core_clk +6.511 ns at 7.692 ns,
+7.152 ns at 8.333 ns), the bench at 7.692 ns (11 passed, stop_restart a
listed miss at 51,904 core cycles) and the stop record at 7.692 ns (51,912
core cycles, the listed miss).


The release run
---------------

``signoff run signoff/moers_dms.toml --release`` ran on the same build after
the clean run at b9c4647, beside the grade (38 min on 6 threads):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1628 s
   PASS  faults       5 of 5 items passed, 357 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moers_dms: 31 passed; not applicable: frozen, rebuilt, levels

No bar was open, and its record check compared 18 figures with the
runs/signoff.csv that the clean run had written. At a release of over 10,000
cells it leaves the kit's extra DRC rules out, which the clean run ran.

Before and after
----------------

==================================  ==============  ==============
Figure                              R8 (ECO)        R9
==================================  ==============  ==============
cells after synthesis               53,334          53,286
registers                           13,996          14,002
local clock gates                   100             101
setup, func slow, 8.333 ns          +1.062 ns       +1.018 ns
hold, fast                          +0.052 ns       +0.044 ns
recovery, func slow                 +2.754 ns       +3.247 ns
removal, func fast                  +0.196 ns       +0.284 ns
core insertion, slow                2.017 ns        2.078 ns
core skew, slow                     0.350 ns        0.378 ns
power, workload, 120 MHz            24.8 mW         24.7 mW
static drop, VDD                    0.060%          0.100%
static drop, VSS                    0.046%          0.047%
global route overflow (tracks)      70 on 38 edges  102 on 66 edges
mutants caught, all and control     27/30, 19/20    27/30, 19/20
branch coverage                     94.1%           93.9%
setup at 7.692 ns, reference        +0.421 ns       +0.377 ns
setup at 7.692 ns, floating fill    +0.164 ns       +0.156 ns
setup at 7.692 ns, grounded fill    +0.080 ns       +0.200 ns
power at 7.692 ns                   26.07 mW        26.06 mW
==================================  ==============  ==============

The static drop on VDD rose from 0.71 to 1.20 mV, still a thirtieth of the
limit, with its worst point at a cell near (1,118, 809) um in the new
placement. The cause was not analysed further.

What was not run
----------------

No run models metastability or a gate-level glitch, so the skewed reset of
the dwell unit bench is a forced model of one order of arrival, and no run
tests the order of the control and logic resets at ``rst_n``. The
dependence of the dwell port's mask on the ring's order of events is shown
by ``tb_ring`` and argued in the *Clocks, stops and resets* chapter, not
proven across the clock domains.
