Unit benches in Verilator
=========================

Three unit benches passed in the simulator and failed in a build with plain
Verilator 5.046: ``tb_est``, ``tb_ring`` and ``tb_xbuf``. The sign-off runs
the top-level testbench in Verilator, so we traced each one to the first
difference between the two simulators, to tell a fault of the bench from a
race in the RTL. All three were faults of the benches. This record covers
them in the order they were traced.

Estimator bench
---------------

The estimator's unit testbench (``tests/unit/est/tb_est.sv``) drives
``dms_est`` directly, with the midamble and response memories modelled in the
bench and the SRAM models and the behavioral clock gate cell
(``tb/cells/sg13g2_slgcp_1.v``) that the file list names. The top-level
testbench uses the same cell model. The bench passed in the simulator, but a
build with plain Verilator 5.046 ended every case it ran with ``FAIL <case>:
no est_done``.

Cause
~~~~~

The bench drove every input with a nonblocking assignment right after
``@(posedge clk)`` in its initial block (old lines 156 to 169, 201 to 203,
230 to 245, 259 to 269, 278 to 288 and 300 to 310). Verilator does not keep
these nonblocking. It warns and runs them as blocking assignments::

  %Warning-INITIALDLY: tests/unit/est/tb_est.sv:230:11: Non-blocking assignment '<=' in initial/final block
                                                      : ... This will be executed as a blocking assignment '='!

The bench process resumes at the rising edge before the flops are evaluated,
so every flop saw a new input in the same edge that drove it, a cycle early.
For flops on ``clk`` this only shifts the stimulus. ``est_start`` also enables
the estimate gate (``estimate_enable`` in ``rtl/dms_est.sv`` line 100), and
the gate's latch (``tb/cells/sg13g2_slgcp_1.v`` lines 13 to 19) takes its
enable while ``clk`` is low, that is before the edge. At the edge where
``est_start`` was first seen high the gate was still closed, and at the next
edge, which the gate passed, ``est_start`` was already low again. The
sequencer (line 1354) never left ``S_IDLE``. The boot code loads were lost in
the same way, because ``code_wr_done`` rose in the edge where
``code_wr_req`` was first seen, so ``code_write`` (line 820) was never high
while ``clk`` was low. A bound counter saw no edge of ``code_write_gclk``
before the first estimate in the old Verilator build, against 512 in the
simulator.

A ``$display`` monitor at each rising edge of ``clk`` showed the first
difference at the first ``est_start`` (times rounded to 1 ns):

==================  ======  ===========  ==========  ==========================
Simulator           Edge    est_start    gate latch  sequencer after the edge
==================  ======  ===========  ==========  ==========================
simulator           12,864  1            1           ``S_CODE_LOAD``
Verilator           8,588   1            0           ``S_IDLE``
Verilator           8,597   0            1           ``S_IDLE``, ``tick`` 1 to 2
==================  ======  ===========  ==========  ==========================

The edges lie at different times because in Verilator the code loads had
already taken two cycles a word instead of three.

A small example with one gate and one gated flop, not kept, reproduces this. A
one-cycle start driven by a nonblocking assignment in an initial block at the
rising edge sets the gated flop in the simulator and does not in Verilator.
The same start driven from a flop on ``clk`` (as ``dms_dwell`` drives
``est_start`` at the top), driven at the falling edge or driven 1 ns after the
rising edge sets it in both. The failure therefore does not come from a race
in the RTL at its gated clocks, and no RTL change is proposed. The top-level
testbench drives its inputs with blocking assignments after the falling edge,
and a lint of it in Verilator reports no INITIALDLY. The fault lies in how the
unit bench drives its inputs, so a netlist simulation under the top-level
testbench is not affected either.

Note that an intra-assignment delay (``est_start <= #1 1'b0``) is no remedy in
Verilator. It is run as ``#1`` followed by a blocking assignment, which holds
the bench process 1 ns for each input and moves later inputs past the next
edge.

Fix
~~~

The bench now changes its inputs with blocking assignments after the falling
edge, as the top-level testbench does, and still reads the estimator's outputs
at the rising edge. Each estimate runs cycle for cycle as before. A trace of
every change of the sequencer state over the whole run is the same as before
apart from one more idle cycle ahead of each ``est_start`` and one later reset
at the start, because each group of inputs now waits for its own falling edge.
The same trace is identical in the simulator and in Verilator over all 2,429
rising edges where the state or the reset changed, except that Verilator shows
zeros where the simulator shows X before the first reset.

Results
~~~~~~~

The commands were ``make unit-bench UNIT_BENCH=tests/unit/est/tb_est.f`` and,
for Verilator::

  mkdir -p build/unit/verilator/tb_est
  verilator --binary --timing -j 4 --top-module tb_est \
      --Mdir build/unit/verilator/tb_est -o sim -f tests/unit/est/tb_est.f
  build/unit/verilator/tb_est/sim +seed=1

Without ``-Wno-fatal`` this build refuses the old bench (32 INITIALDLY
warnings) and builds the new one without a warning, so it also guards against
a nonblocking input coming back.

============================================  =================================  ================
Build                                         old bench                          new bench
============================================  =================================  ================
simulator                                     TEST PASSED                        TEST PASSED
Verilator 5.046                               TEST FAILED, 9 cases no est_done   TEST PASSED
Verilator, ``--x-initial unique``, seeds 1-3  not run                            TEST PASSED
simulator's Verilator-compatible build        TEST PASSED                        TEST PASSED
============================================  =================================  ================

Every passing run printed the same case lines and estimate cycles (52,907 for
eight cells and four passes, 54,934 for seven cells and seven passes). The new
bench failed in both simulators on a response file with one word changed
(``eight slot 0 tap 0: got fc49effe expected 0d5af00f``).

The simulator's Verilator-compatible build passed the old bench too, also in
its mode that follows Verilator, so only plain Verilator shows this fault.

Ring bench
----------

``tb_ring`` drives the ring node, ``dms_clkrst`` and the sample registers,
and counts the stop and restart figures of both domains from the ring edge at
which CTRL changes. Built with ``-Wno-fatal``, Verilator failed two of them::

  FAIL 47900000 smp restart took 3 edges
  FAIL 71400000 smp after reset restart took 5 edges

Cause
~~~~~

The sample restart figure is the number of the ungated ``smp_clk`` edge at
which ``smp_gclk`` first reaches the logic out of reset. The bench counted the
ungated edges in one process (``smp_edges++`` at ``posedge smp_clk``, old line
492) and read the count in another (``smp_first_live = smp_edges`` at
``posedge smp_gclk``, old line 498). Both clocks rise in one time step,
because ``smp_gclk`` is ``smp_clk`` ANDed with the gate's latched enable, and
the language leaves the order of the two processes open. The simulator ran
the increment first. Verilator ran the gated process first and recorded one
edge fewer. The core figure was not affected, because its count and its check
share one process.

We compared value-change dumps of every bench and RTL signal from both
simulators (a bound dump module and a small comparison script, neither kept).
Leaving out the start-up before reset (X against 0) and the idle bytes of the
ring host, which the two simulators draw differently, the first difference is
at 186,736 ps, before any CTRL write:

==========  =================================  =============  ==================
Simulator   ``smp_edges`` after the time step  ``smp_rst_n``  ``smp_first_live``
==========  =================================  =============  ==================
simulator   6                                  1              6
Verilator   6                                  1              5
==========  =================================  =============  ==================

The clock edges and the RTL state were the same in both at that time.
Verilator's generated code calls the gated process (``_nba_sequent__TOP__8``)
before the increment (``_nba_sequent__TOP__9``) in one pass, with both
triggers set. When we bound a monitor process into the Verilator build, the
order changed and the bench passed, so the result rested on process order
alone.

Fix
~~~

The ungated edges are now a free-running count (``smp_edge_count``) that
changes with a nonblocking assignment, and the ring edge at a CTRL change
records a mark of it instead of clearing it. The gated process takes
``smp_edge_count + 1 - smp_edge_mark``, the count from before the edge plus
the current edge, which is the same in either order. The figure counts the
same edge as before. A first try made every counter nonblocking, but then the
ring process and the clock processes drove the same variables, which
Verilator reports as MULTIDRIVEN. Three width warnings of the bench (lines
301, 369 and 656) were fixed as well, so it builds without ``-Wno-fatal``.

Crossing buffer bench
---------------------

``tb_xbuf`` runs ``dms_xbuf`` between two stop gates and keeps a queue of
the words it should hold. Built with ``-Wno-fatal``, Verilator failed::

  FAIL 125276372 word refused with only 247 held

Cause
~~~~~

The failure came at the flush of a full buffer, right after the stall. The
check (old line 107) allowed a refused word only while the queue held 248
words or more (``WORDS - 8``). A flush steps the read pointer by one word a
core cycle. A step shows in ``rd_gray`` one core cycle later, and the write
side sees it through its synchronizer on ``smp_free_clk`` two sample edges
after that. Nine core edges fit in 8.334 + 2 x 32.552 = 73.4 ns, so the write
side can still find the buffer full after nine steps. This is the margin that
Clocks, stops and resets (Crossing buffer) describes as the words freed during
the synchronization.

The dump comparison gives the first difference at 227,864 ps, at the second
random draw of ``wr_valid`` (0 in the simulator, 1 in Verilator). The two
simulators draw different ``$urandom`` values, so the traffic differs from
there on. The clock edges lie at the same times in both (the core half-period
rounds to 4.167 ns in both), and at the flush both reach the same state:

===========  =======================================================  =====
Time (ps)    Event                                                    Queue
===========  =======================================================  =====
125,208,949  first flush step                                         255
125,211,268  sample edge, 6.0 ns before ``rd_gray`` changes           255
125,217,283  ``rd_gray`` changes                                      254
125,243,820  sample edge, first synchronizer flop takes the step      251
125,275,621  ninth step                                               247
125,276,372  sample edge, write side still sees full                  247
===========  =======================================================  =====

At the last edge the simulator's draw gave no valid sample and Verilator's
gave one, which was refused. With a valid sample at every edge (a copy of the
bench with ``valid_percent`` 100, not kept) the simulator failed in the same
way at the same time. The fault is therefore neither a race in the bench nor
one in the RTL. The check was one word tighter than the synchronizer latency,
and the random stream of one simulator happened to miss that edge. The clock
edges of the two domains never fall in one time step in this bench, so the
order of their processes never came into play.

Fix
~~~

The bound is now a named constant, ``UNSEEN_WORDS = 9``, with its derivation
in a comment. With a valid sample at every edge, the smallest fill at a
refused word was exactly 247 in both simulators, so the bound is reached and
is not loose. Three width warnings on ``high_water`` were fixed as well.

Clock gates and crossings in the RTL
------------------------------------

We replaced the random draws with a fixed generator in copies of both benches
(one state for each call site, so that the order of processes does not change
the values, not kept) and compared the dumps again. From 300 ns to the end,
all 617 signals of ``tb_ring`` and all 292 of ``tb_xbuf`` agree between the
two simulators, except for three things that are not part of the design: the
gated edge counts up to the first CTRL write at 45.3 us (the simulator
counts one edge from X at start-up), the last time step of ``tb_ring``, where Verilator ran
the host's byte process before ``$finish``, and a timestamp variable of the
SRAM model at the last read of ``tb_xbuf``. This covers flops behind the root
and local gates next to flops on the ungated clock of the same domain in one
time step: the stop and enable flops and the reset synchronizers behind the
gate in ``dms_clkrst``, and the pointer synchronizers on the ungated clocks in
``dms_xbuf``. In Verilator a gated clock and its source set their triggers in
one evaluation pass, and the flops behind the gate read values from before
the edge, as in the simulator. We found no race in the RTL, so no RTL change
is proposed, and there is nothing for the top-level testbench or the netlist
to see. The top-level testbench reads no gated clock of the design and counts
its edges from time stamps, so the fault in ``tb_ring`` cannot occur there.

Checks on bad inputs
--------------------

Each changed check was run on copies with a fault, not kept, in both
simulators:

==============================================  =====================================================
Fault                                           Both simulators
==============================================  =====================================================
two more flops in the sample stop synchronizer  ``smp stop took 5 edges``, ``smp restart took 6 edges``
buffer full at 246 words                        ``word refused with only 246 held``
planted fault, binary write pointer             ``write pointer Gray code changed by more than one bit``
planted fault, flush jump                       ``flush skipped 1 words``, ``read pointer Gray code ...``
``+inject=gray``, ``data``, ``drop``            fail as before
``tb_ring +inject=latency``                     ``byte out 55, expected 56``
==============================================  =====================================================

Verilator target
----------------

The Makefile target ``unit-verilator``, which ``make ci`` runs, builds every ``tests/unit/*/tb_*.f`` with
``verilator --binary --timing -j 4`` and runs it with ``+seed=1``. A bench
passes if its run exits cleanly with a PASS line and no FAIL line. There is
no ``-Wno-fatal``. Two warnings outside the benches are waived by file and
message in a small Verilator configuration file that the target writes:

* WIDTHTRUNC on ``P_ERROR_PATTERN`` in the kit's two-port SRAM model (a 40-bit
  constant for a 32-bit parameter), needed by ``tb_ring`` and ``tb_xbuf``.
* MULTIDRIVEN on ``counter_copy`` in ``rtl/dms_ring.sv``, whose halves load
  from two local clock gates on ``ring_clk``, needed by ``tb_ring``. The dump
  comparison above shows that Verilator simulates it as the simulator does.

=================================================  =========================================
Bench set                                          ``unit-verilator``
=================================================  =========================================
committed ``tb_est``, fixed ctrl benches           ``tb_est`` FAIL at build (32 INITIALDLY)
committed ctrl benches                             both FAIL at build (width warnings)
width fixes only, old counting and old bound       both FAIL at run, with the messages above
all three fixed                                    PASS all three, 25 s
=================================================  =========================================

The estimator's bench in the repository also carries the reach counters and
cases of the run record *Branch coverage after the local clock gates*, which
drive the estimator at the falling edge in the same way. With them, and with
a width cast in the new reciprocal bench, ``make unit-verilator`` passes all
six unit benches (``tb_clkrst``, ``tb_ring``, ``tb_xbuf``, ``tb_est``,
``tb_fft``, ``tb_recip``).

Results
-------

===========================  =============================  =============================
Run                          old ctrl benches               new ctrl benches
===========================  =============================  =============================
simulator, ``tb_ring``       PASS (restart 4, 4, 7, 6)      PASS (restart 4, 4, 7, 6)
Verilator, ``tb_ring``       FAIL (sample restart 3 and 5)  PASS (restart 4, 4, 7, 6)
simulator, ``tb_xbuf``       PASS                           PASS
Verilator, ``tb_xbuf``       FAIL (247 held)                PASS
both, seeds 1 to 40          not run                        PASS in both, both benches
``make unit``                PASS                           PASS
===========================  =============================  =============================

Open
----

* ``tb_ring`` fails in Verilator with ``--x-initial unique`` (six of seeds 1
  to 8 fail), with read bytes such as ``byte out 5a, expected 00``. When
  the ring reset synchronizer starts at 0, ``ring_rst_n`` never falls, and
  ring registers behind closed local gates (``result``, ``est_cycles``,
  ``core_count``, ``smp_count``) keep their random start values. A copy of
  the bench whose ``rst_n`` falls after time 0 failed the same way, because
  the synchronizer output does not move. Plain Verilator starts these at 0,
  their reset value, and in the simulator X to 0 is an edge, so both pass. In
  silicon the asynchronous reset is a level and clears them. Whether the
  top-level run in Verilator meets this depends on its start-state options,
  which were not checked. ``tb_xbuf`` passes with ``--x-initial unique``.
* Two order dependences remain in the benches and make no run fail. In
  ``tb_ring`` the ring host and the frame task can meet at one falling ring
  edge, so a frame may start one ring cycle later, and every check there is
  relative to the frame. In ``tb_xbuf``, ``check_counters`` runs right after
  a rising ``core_clk`` edge and reads counts that the ``core_gclk`` process
  changes with blocking assignments in the same time step.
* In both simulators ``+seed`` reaches only the stream of the main initial
  block. The sample and read patterns of ``tb_xbuf`` are the same for every
  seed.
* The search benches (``dms_*_tb.f``) are not in the target, and
  ``tests/unit/search/run.sh`` still builds them with ``-Wno-fatal``.

Reset values behind gated clocks
--------------------------------

Release 1.2 added the reset to the enables of five configuration gates:
``u_cg_search_len``, ``u_cg_subframe_len``, ``u_cg_cap_offset`` and
``u_cg_limits`` in ``dms_dwell``, and ``u_cg_block`` in ``dms_regs_smp``. The
registers behind them have an asynchronous reset, but a reset that is low
from time 0 has no falling edge in a two-state simulator. Their reset branch
then runs only at a clock edge, and a closed gate passes none, so in Verilator
SEARCH_LEN, SUBFRAME_LEN, CAP_OFFSET, EST_CTRL and AGC_BLOCK started at 0
instead of their reset values. In the four-state simulator X to 0 is a falling
edge, so the defaults were loaded there. No unit bench read these registers
before writing them.

Check
~~~~~

The five registers are write-only (*Interface*, Register map), and a ring read
of one returns the bad status, so the checks read the registers themselves
right after a reset that is low from time 0. ``dms_dwell_tb`` reads them two
cycles after its reset rises, and ``tb_ring`` after its first ring reads. The
expected values are typed in from the register map.

================  ================  ==========================================  ===============
Register          Bench             Read at                                     Expected
================  ================  ==========================================  ===============
SEARCH_LEN        ``dms_dwell_tb``  ``search_len`` in ``dms_dwell``             12800
SUBFRAME_LEN      ``dms_dwell_tb``  output ``subframe_len``                     12800
CAP_OFFSET        ``dms_dwell_tb``  output ``cap_offset``                       11744
EST_CTRL          ``dms_dwell_tb``  output ``cfg_passes``, ``max_cells`` in     4 passes,
                                    ``dms_dwell``                               8 cells (0x84)
AGC_BLOCK         ``tb_ring``       output ``agc_block`` of ``dms_regs_smp``    12800
AGC_FIXED         ``tb_ring``       outputs ``agc_fixed`` and ``agc_gain``      0
================  ================  ==========================================  ===============

``tb_ring`` runs in ``make unit`` (simulator) and ``make unit-verilator``.
``dms_dwell_tb`` runs in Verilator through ``tests/unit/search/run.sh``,
which ``make unit`` calls, and was run in the simulator by hand with
``make unit-bench UNIT_BENCH=tests/unit/search/dms_dwell_tb.f``.

Results
~~~~~~~

The RTL before the change is the two files of commit c6d18c8, copied into
``build/reset_gates/`` with file lists that name them. ``tb_ring`` was built as
``make unit-verilator`` builds it and ``dms_dwell_tb`` as ``run.sh`` builds it.
In Verilator the old RTL failed with

.. code-block:: text

   FAIL 4000000 sample registers after reset: AGC_BLOCK 0, AGC_FIXED 0 gain 0
   24000: SEARCH_LEN 0 after reset
   24000: SUBFRAME_LEN 0 after reset
   24000: CAP_OFFSET 0 after reset
   24000: EST_CTRL passes 0, maximum cells 0 after reset
   dms_dwell_tb: 4 errors

================  ==========  =========================  ===========
Bench             RTL         Verilator 5.046            simulator
================  ==========  =========================  ===========
``tb_ring``       c6d18c8     FAIL, AGC_BLOCK 0          PASS
``tb_ring``       current     PASS                       PASS
``dms_dwell_tb``  c6d18c8     FAIL, four registers at 0  PASS
``dms_dwell_tb``  current     PASS                       PASS
================  ==========  =========================  ===========

The one error of ``tb_ring`` and the four of ``dms_dwell_tb`` are the new
checks alone, so the rest of both benches passed the old RTL in Verilator too.
``make unit`` and ``make unit-verilator`` pass with the checks.

The checks guard the two-state start only. The simulator passes the old RTL,
because it sees the reset fall from X. AGC_FIXED, PRUNE, DETECT, MID_K0 and
MID_K1 reset to 0 behind gates without the reset term, so a two-state start at
0 gives their reset value. The check of AGC_FIXED cannot fail for this cause,
the others are not read after reset, and a build with ``--x-initial unique``
was not run. ``dms_dwell_tb`` is still outside ``make unit-verilator`` and is
built with ``-Wno-fatal``.
