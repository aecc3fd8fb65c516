Static IR drop and timing models at the 130 MHz grade
=====================================================

Release 1.3 signed off the 130 MHz grade on the R7 layout with timing, power,
placement and the goals, but left out the static IR drop, and it delivered
timing models written at 120 MHz only. Both now come out at the grade. The
layout is R7 as built for release 1.3, copied into a build folder of its own,
and nothing of it was built again. On that copy ``make -n signoff-grade``
lists the whole flow, because each content stamp depends on ``FORCE`` and a
dry run cannot see that the stamp's recipe leaves it unchanged. Every stamp's
checksums match the sources, and with each stamp given to ``make -n`` as
``-o`` the target goes straight to the sign-off.

Static IR drop
--------------

The grade's variant now runs the sign-off's ``ir`` check as well
(``GRADE_CHECKS`` is ``timing,power,ir,placement,goals``). It loads the grid
with the power of the workload run at 7.692 ns, which the ``power`` check of
the same variant gives. The run on 4 threads took 19 minutes, of which the
two rails' drop took about 6 after timing:

.. code-block:: text

   signoff run -j 4 signoff/moers_dms_grade.toml -D core_period=7.692 -D synth_dir=build/synth \
       -D results=.../base --only timing,power,ir,placement,goals --out build/signoff_grade_ir

   PASS  power        5 of 5 items passed, 490 s
   PASS  slack        42 of 42 items passed, 554 s
   PASS  ir           2 of 2 items passed, 1147 s
           note: static, with ideal supplies: VDD over its 25 pin shapes on TopMetal2; VSS over its 26 pin shapes on TopMetal2
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF PARTIAL moers_dms-grade (not signed off): 11 passed; open: goals; not run: ...

   drop/VDD  0.063417 % (at most 3), 0.761 mV at clkbuf_leaf_7_u_clkrst_u_core_gate_gclk (522.48, 922.827)
   drop/VSS  0.047583 % (at most 3), 0.571 mV at clkbuf_leaf_47__000576_ (514.444, 925.723)

The goals left open are the three bench goals of the grade's pending row,
which is unchanged. The other checks and figures are those of release 1.3
(setup +0.421 ns, hold +0.052 ns).

=============================  ================  ================
Figure                         R7, 8.333 ns      R7, 7.692 ns
=============================  ================  ================
static IR drop, VDD            0.060% (0.71 mV)  0.063% (0.76 mV)
static IR drop, VSS            0.046% (0.55 mV)  0.048% (0.57 mV)
power on the workload          24.75 mW          26.07 mW
clock network                  7.0 mW            7.49 mW
sequential                     14.0 mW           14.77 mW
workload length                942 us            908 us
=============================  ================  ================

Only the core clock is faster, so the power rises by 5% and the clock
network's by 7%. The worst drop on both rails lies at leaf buffers of the core
clock tree, and it rises by 7% on VDD and 4% on VSS. At 0.063% the block
takes about a fiftieth of the specification's 3%, as at 120 MHz.

Timing models
-------------

``make handoff-grade`` writes ``moers_dms_grade_slow.lib`` and
``moers_dms_grade_fast.lib`` beside the 120 MHz models, each corner in a
session of its own, from the same final database, delivered parasitics and
model constraints, with ``CORE_PERIOD`` at 7.692. Each session loads only its
own corner's cell and SRAM views and parasitics, so that the fast model does
not take the slow clock to output times: at the smallest slew and load,
``dwell_done`` follows ``core_clk`` by 1.19 ns in both fast models and by
2.95 ns in both slow ones. The target then reads them back as
``make handoff-check`` reads the 120 MHz ones, with the block's port timing
taken again at 7.692 ns:

.. code-block:: text

   netlist with parasitics: worst setup 0.421 ns, hold 0.216 ns
   moers_dms_grade_slow.lib 124 arcs of the block checked
   moers_dms_grade_slow.lib 124 slacks and arrivals within 3.2 ps of the block's
   netlist with parasitics: worst setup 3.205 ns, hold 0.052 ns
   moers_dms_grade_fast.lib 124 slacks and arrivals within 1.0 ps of the block's
   Timing models at the grade read back

``make liberty-compare`` then compares each corner's two models table by
table (419 tables and 453 library and pin attributes each):

.. code-block:: text

   same core_clk core_clk minimum_period rise_constraint: 0.0 ps at most, 7.27175 ns at the first point
   same rst_n core_clk setup_rising rise_constraint: 0.0 ps at most, 0.3447 ns at the first point
   liberty compare moers_dms_slow.lib and moers_dms_grade_slow.lib: 419 and 419 tables, 453 attributes, 0 differ, 0 without a known cause
   liberty compare moers_dms_fast.lib and moers_dms_grade_fast.lib: 419 and 419 tables, 453 attributes, 0 differ, 0 without a known cause

The two files of a corner differ only in the library name. The period could
have entered the models in three places, and it enters none:

- The port budgets are not in the model. The writer replaces the
  constraints' input and output delays by its own, so each arc is the block's
  delay or check from the port to its registers.
- The crossing bounds, which follow the core period, lie between registers
  inside the block and give no arc.
- The maximum delay of one core period from ``rst_n`` is an exception, and
  the model keeps ``rst_n``'s plain setup checks to the three clocks instead
  (23 arcs beyond the block's, as at 120 MHz). They do not carry the bound,
  at either period.

The minimum period of ``core_clk`` in the models (7.272 ns slow, 3.105 ns
fast) is computed from the block's register paths. At the slow corner it is
8.333 ns less the 120 MHz setup slack, or 7.692 ns less the grade's, so it
does not move either. Since nothing in a model shows the period, the
hand-off script prints the core clock's period in each session's log, and
``make liberty-compare`` fails unless the 120 MHz logs show 8.333 ns and the
grade's 7.692 ns.

How the comparison was seen to fail
-----------------------------------

Copies of ``moers_dms_grade_slow.lib`` were compared with the 120 MHz slow
model in a scratch folder:

=========================================  ===============================================================================
Bad input                                  Result
=========================================  ===============================================================================
cut after 3,000 lines                      ``FAIL ...: ends inside a group or statement``, exit 1
the ``;`` after one ``direction`` removed  ``FAIL ...:721: ';' expected, found 'clock'``, exit 1
a missing file                             ``FAIL ...: No such file or directory``, exit 1
``dwell_done``'s early group removed       ``FAIL dwell_done core_clk rising_edge [1'b1] cell_rise: only in
                                           moers_dms_slow.lib, no known cause``, and the same for its other three tables,
                                           exit 1
``rst_n`` setup to ``core_clk`` +20 ps     ``FAIL rst_n core_clk setup_rising rise_constraint: up to 20.0 ps (0.3447
                                           against 0.3647 ns), no known cause``, exit 1
the same, with a causes file for it        ``differs ... because the maximum delay of one core period from rst_n``, exit 0
a grade session log showing 8.333 ns       ``FAIL .../work/grade_slow.log shows no core_clk at 7.692 ns``, exit 2 from make
=========================================  ===============================================================================

The early group of ``dwell_done`` is its clock to output arc with an
``sdf_cond``, which the writer uses for the early times. The changed
``rst_n`` value is at the table's first point. The first six were run with
the script alone, the last with ``make liberty-compare HANDOFF=`` on a copy
of the hand-off folder.

Where it runs
-------------

``make handoff-grade`` and ``make liberty-compare`` run first in ``make
grade-checks``, so ``make signoff-grade`` builds and checks the grade's
models after ``make signoff`` has built the hand-off. They stay out of ``make
signoff`` so that the 120 MHz verdict never depends on the grade, and they
need the 120 MHz views and their logs, which ``make handoff`` writes.

Not run
-------

The IR drop at 120 MHz was not run again on this copy; its figures are
release 1.3's. ``make signoff-grade`` as a whole was not run, so the fill
timing, paths, synchronizers, bench and stop record at the grade are those
of release 1.3. The two new targets ran after ``make handoff`` as ``make
grade-checks`` runs them, but not from ``make signoff-grade`` itself. Dynamic
drop, and the drop with a chip grid that feeds the straps from the chip's own
pads, were not analysed.
