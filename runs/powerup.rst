Power-up from random start values
=================================

Silicon powers up with every flop, latch and SRAM word at an unknown value,
and ``rst_n`` must bring the block to the state that the *Interface* chapter
gives. The locked testbench cannot show this. It starts ``rst_n`` low at
1 ns, before any clock edge, and the sign-off runs it from zeros. We therefore
run it from random start values in a power-up testbench of our own
(``make powerup``), together with three more runs that reset each domain
alone.

The power-up testbench
----------------------

``tests/powerup/make_powerup_tb.py`` writes the testbench into
build/powerup from the locked testbench and ``tests/powerup/powerup_runs.sv``.
It changes the reset sequence and the start values, renames the module, and
splices in the extra runs. It stops with an error when a text that it
changes is not found exactly once. The changes are:

* Every instance of ``dms_reset_sync`` starts released (``meta`` and
  ``sync`` at 1). The instances are found by elaborating the RTL with the
  synchronizer as a black box, and the script stops if it finds none. It
  found five, all in ``u_clkrst``: the ring, core control, sample control,
  core logic and sample logic resets.
* ``rst_n`` starts high and falls 1 ns after two rising edges of every
  clock, so that each asynchronous reset net falls with it. It is held low
  for 300 ns (``+reset_hold_ns`` changes this) and then rises.
* Everything below ``moers_dms`` starts random from the seed: registers,
  latches of the root and local clock gates, SRAM contents and SRAM output
  registers. The testbench's own variables keep their declared values.

The simulator draws the start values when it compiles, so each seed is one
compile, shared by the 15 runs of that seed (tools/README.rst, Power-up
bench). A line at 0.5 ns prints a few start values of each seed. Over the 32
seeds the core and sample root gate latches started in all four
combinations (7, 10, 11 and 4 seeds), the AGC block gate's latch at 0 on 9
seeds and at 1 on 23, and the AGC block counter, a crossing buffer word, a
spectrum RAM word and the response RAM's port B output register differed
from seed to seed, for example:

::

  seed 1: root gates core 0 sample 1, local gate agc block 1, agc count 133f, xbuf word a22e04ff, spec word 86b8d7cda2525666, resp read a0865773, synchronizers 11111
  seed 2: root gates core 1 sample 1, local gate agc block 1, agc count 2b5e, xbuf word bc3a37d3, spec word 83bd902f428dc63b, resp read 5c0e3f7b, synchronizers 11111

The extra runs
--------------

Each extra run boots, configures short windows and keeps the sample source
running with jitter. The locked soft_resets run already resets each running
domain in mid-traffic after odd and even write counts, resets each stopped
domain and restarts it, and pulses ``rst_n`` in mid-traffic. The extra runs
add resets of stopped domains in mid-traffic with the first access checked
exactly, and ``rst_n`` while a domain is stopped.

==================  ====================================================================
Run                 What it does
==================  ====================================================================
core_resets         Core soft reset from running (1 write), from stopped with a dwell in
                    progress (2 writes, then 1), and from running with a dwell in
                    progress (2 writes). After each release a ``dwell_start`` in the
                    first cycle with ``dwell_busy`` low must be taken at ``core_clk``
                    edge 8, STATE read right after the CTRL write must show the core out
                    of reset from ring edge 3 after ``core_clk`` edge 6, a write into
                    the core follows, and the interrupted dwell must end with one
                    ``dwell_done``, error set and no cells.
smp_resets          The same for the sample domain, with samples at every edge through
                    the stop and the release. The first sample taken must be that of
                    ``smp_clk`` edge 6, STATE must show the release from ring edge 3
                    after it, and a write into the sample domain follows. A
                    model-checked dwell ends the run.
chip_reset_stopped  ``rst_n`` pulsed in mid-traffic with the core stopped in a dwell,
                    then with the sample domain stopped. CTRL returns to 0, both
                    domains must run again, and the release counts of ``rst_n`` are
                    checked at all three ports. A model-checked dwell ends the run.
==================  ====================================================================

Every run also checks the crossing counters against the testbench's counts
after each reset, and the copies that the ring keeps over each reset.

Results
-------

``make powerup`` ran 15 runs on 32 seeds, 480 runs, in 10 min 37 s of wall
time on 6 jobs (634 s in the simulator, 62 min of CPU time). All 480 passed.
Every release count of the *Interface* chapter (Reset release) came out
exactly, for example on seed 1:

::

  445.0 ns rst_n release: dwell_busy low at core_clk edge 4
  683.0 ns rst_n release: ring bytes of edges 1 and 2 dropped, byte 48 of edge 3 forwarded after edge 5
  25583.0 ns core reset release: dwell_busy low at core_clk edge 7, first dwell_start taken at edge 8
  57183.0 ns sample restart from a reset of the stopped domain at edge 6
  21133.0 ns chip reset with the core domain stopped: first sample accepted at smp_clk edge 3 after the rise of rst_n, 28 accepted and 0 refused

The first full run had failed core_resets on all 32 seeds at the
model-checked dwell that ended the run, with ``read 0000010e at 0048 where
000000f6 was due``. That register is CORE_SEARCHED, which only ``rst_n``
resets, and the dwells that the core resets had interrupted had already
searched 24 samples. The fault was in the run, not in the design, so the
run no longer ends with that dwell. The soft_resets run checks dwells around
a core reset after a chip reset.

======================  =============  ==================================
Run                     First run      Final run
======================  =============  ==================================
12 locked runs          384 of 384     384 of 384
core_resets             0 of 32        32 of 32
smp_resets              32 of 32       32 of 32
chip_reset_stopped      32 of 32       32 of 32
======================  =============  ==================================

``make powerup-ci`` runs the same on seeds 1 and 2 (30 runs, about a minute)
and is part of ``make ci``, and ``make powerup`` is one of the own checks of
``make signoff``.

Planted fault
-------------

``tests/powerup/faults/agc_count_no_async_reset.patch`` takes the
asynchronous reset off the AGC's block counter and peak (``count`` and
``peak`` in ``dms_agc``), which then clear only at an edge of their local
gate while ``rst_n`` is low. ``make powerup-fault`` applies it to a copy of
the RTL in build/powerup_fault and runs the power-up testbench on the 32
seeds. It passes only if some run fails on a mismatch and none on a time-out
or a tool error. agc_hold failed on 21 of the 32 seeds, and every other run
passed:

::

  agc_hold seed 2: 760883.4 ns MISMATCH ring: agc_hold dwell 0 read 00080301 at 0010 where 00060301 was due (mask 1fffffff)
  459 passed, 21 failed (21 on a mismatch, 0 on a tool error or time-out)
  PASS the planted fault fails 21 runs

The gain code in RESULT (bits 19:15) reads 16, the reset gain, where the
model expects 12. The counter kept its start value through the reset, so no
block ended where the model expects one. On the other 11 seeds the start
value still let a block end in time.

The failure of release 1.3
--------------------------

Release 1.3 ran a copy of the locked testbench, whose ``rst_n`` fell after
two edges of every clock, from random start values (Verilator with
``--x-initial unique``), and it failed agc_hold on seeds 4 and 6 of 1 to 16.
``POWERUP_SYNCS_DRAWN=1`` leaves the synchronizers at their drawn values and
so repeats that setting in the simulator. All 15 runs passed on seeds 1 to
16. agc_hold alone on seeds 1 to 96 failed on seed 32 only, with the same
mismatch as the planted fault. Its trace (``+reset_trace``) shows the cause:

::

  START root gates core 1 sample 0, ..., agc count 10be, ..., synchronizers 11100
  TRACE 0.0 ns rst_n 1 smp_ctl_rst_n 1 smp_rst_n 0 u_smp_rst meta 0 sync 0 smp_enable 0 block_gclk 0 agc count 10be
  TRACE 55.0 ns rst_n 1 smp_ctl_rst_n 1 smp_rst_n 0 u_smp_rst meta 1 sync 0 smp_enable 0 block_gclk 0 agc count 10be
  TRACE 96.0 ns rst_n 0 smp_ctl_rst_n 0 smp_rst_n 0 u_smp_rst meta 0 sync 0 smp_enable 1 block_gclk 0 agc count 10be
  TRACE 396.0 ns rst_n 1 smp_ctl_rst_n 0 smp_rst_n 0 u_smp_rst meta 0 sync 0 smp_enable 1 block_gclk 0 agc count 10be
  TRACE 446.0 ns rst_n 1 smp_ctl_rst_n 1 smp_rst_n 1 u_smp_rst meta 1 sync 1 smp_enable 1 block_gclk 0 agc count 10be

The sample logic's reset synchronizer started at 0, so ``smp_rst_n`` was low
from time zero. The sample root gate was closed by its drawn enable, so the
synchronizer saw only one gated edge before ``rst_n`` fell and never
released. When ``rst_n`` fell at 96 ns, the control reset opened the gate,
but ``smp_rst_n`` was already low and did not fall, so no process on its
falling edge ran. The block counter sits behind ``u_cg_block``, whose
enable (``hold || valid_q``) was 0 and has no reset term, so it saw no
clock edge either and kept 0x10BE (4286) through the reset. Silicon clears
it by the level of its asynchronous reset. This is a limit of a two-state
simulation of a reset net that never changes, not a fault of the block.
Starting every synchronizer released removes it, and the counter then
clears on all seeds.

Length of the chip reset
------------------------

The *Interface* chapter gives no minimum time for ``rst_n`` low. Every
register whose value reaches a port resets asynchronously, and the gates of
the stop control open asynchronously on the control resets, so the RTL needs
no clock edge while ``rst_n`` is low. In silicon the minimum is the reset
pin's minimum pulse width of the kit's flops plus the spread of the reset
tree, which the *Interface* chapter should state. The testbench keeps the
locked testbench's 300 ns. With ``POWERUP_PLUSARGS=+reset_hold_ns=2``, a
2 ns pulse, all 15 runs passed on seeds 1 to 4 (60 runs, 1 min 32 s).

One start state can still need a clock edge in the simulation. When the
ring's soft reset register of a domain starts at 1, the reset input of that
domain's logic synchronizer is low from time zero, so the synchronizer
clears only at its next gated edge, and its reset net falls then. If the
domain's root gate is also closed from the start, that edge comes only after
``rst_n`` has opened the gate. A pulse shorter than about one period of the
domain's clock could then end with the domain's logic never reset in the
simulation, although silicon resets it by the level. The 300 ns pulse gives
at least six edges of every clock.

Not run and open
----------------

* The runs keep the bench seed of each locked run, so the clock phases are
  those of the locked runs. Only the start values change with the seed.
* No run models metastability, so every release shows its shortest count.
* The start values come from the simulator's trial two-state mode. The
  testbench stays four-state, so an unknown value can still reach the block
  from the testbench before the first chip reset.
* The 1.3 failure was repeated on one seed in 96 here, against two in 16 in
  Verilator, because the two simulators draw different values. Its cause is
  the same.
* The planted fault was not tried at the 130 MHz grade.
