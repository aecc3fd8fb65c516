Power-up from random start values
=================================

Silicon powers up with every flop, latch and SRAM word at an unknown value,
and ``rst_n`` must bring the block to the state that the *Interface* chapter
gives. The locked testbench cannot show this. It starts ``rst_n`` low at
1 ns, before any clock edge, and the sign-off runs it from zeros. We therefore
run it from random start values in a power-up testbench of our own
(``make powerup``), together with four more runs that reset each domain
alone and read the ENTRY registers after each reset, and one that cuts a
SYNC_CODE write by a core reset.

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
* Seed 1 keeps the clock phases of the locked run. Every other seed moves
  the phase of each clock within the locked testbench's range (8 ns, 30 ns
  and 45 ns for core_clk, smp_clk and ring_clk) by an offset that a hash of
  the seed and the clock gives, and prints the phases that it took. The
  testbench still makes its own draws for the phases, so the draws that
  follow come in the same order.

The simulator draws the start values when it compiles, so each seed is one
compile, shared by all runs of that seed (tools/README.rst, Power-up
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

The first four extra runs boot, configure short windows and keep the sample
source running with jitter. The locked soft_resets run already resets each running
domain in mid-traffic after odd and even write counts, resets each stopped
domain and restarts it, and pulses ``rst_n`` in mid-traffic. The extra runs
add resets of stopped domains in mid-traffic with the first access checked
exactly, ``rst_n`` while a domain is stopped, the release counts that the
locked testbench leaves out, and the ENTRY registers after each reset.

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
                    ``dwell_done``, error set and no cells. Then a core reset with
                    ``dwell_start`` held high over the release and samples at every
                    third edge, and a model-checked dwell.
smp_resets          The same for the sample domain, with samples at every edge through
                    the stop and the release. The first sample taken must be that of
                    ``smp_clk`` edge 6, and it and every later one must be accepted.
                    STATE must show the release from ring edge 3 after it, and a write
                    into the sample domain follows. Then a sample reset with the core
                    idle, and a model-checked dwell.
chip_reset_stopped  ``rst_n`` pulsed in mid-traffic with the core stopped in a dwell,
                    then with the sample domain stopped. CTRL returns to 0, both
                    domains must run again, and the release counts of ``rst_n`` are
                    checked at all three ports. A model-checked dwell ends the run.
entry_after_reset   Power-up reset with ``dwell_start`` held high and frame strobes
                    over the rise, then four dwells that end before the search gives
                    a result, a model-checked dwell, a core soft reset of the stopped
                    core and two more early ends. All 16 ENTRY words must read 0 after
                    every early end (below).
sync_code_reset     A SYNC_CODE write cut by a core soft reset after one, two and three
                    of its four bytes, then the word written again and a core reset
                    after a finished write. The word in the correlator's code store
                    must hold the new bytes up to the cut and the old ones after it,
                    and the rewritten word must survive the reset (below).
==================  ====================================================================

The first four runs also check the crossing counters against the testbench's
counts after each reset, and the copies that the ring keeps over each reset.

Release counts beyond the locked testbench
------------------------------------------

The *Interface* chapter (Reset release) gives the release counts that the
locked testbench does not check in full. The extra runs check these, each
against the edges counted from the release as the chapter defines them, and
skip an event whose release meets an edge of the counted clock. The numbers
are the chapter's. We read the dwell port's block in ``dms_dwell`` against
them before asserting them, and the RTL gives exactly them in every run, so
we found no place where the chapter and the RTL disagree.

==============================  ==================  ==============================================
Reset and port                  Run                 Checked
==============================  ==================  ==============================================
``rst_n``, dwell port           entry_after_reset   ``dwell_start`` high from before the rise
                                                    through ``core_clk`` edge 5: ``dwell_busy`` 1
                                                    after edges 1 to 3, 0 after 4 and 5, 1 after
                                                    6, and exactly one dwell taken (RESULT counts
                                                    1 after its abort)
``rst_n``, ring                 entry_after_reset   strobes sampled at ring edges 1, 2 and 3:
                                                    ``ctl_out_*`` 0 after edges 1 to 4, the third
                                                    strobe out after edge 5 with its hop count
                                                    stepped down, the byte of edge 4 after edge 6
core soft reset, dwell port     core_resets         ``dwell_start`` high from before the CTRL
                                                    write that releases the reset:
                                                    ``dwell_busy`` 1 after edges 1 to 6, 0 after 7
                                                    and 8, 1 after 9; ``dwell_done`` after edge 7
                                                    alone, ``dwell_error`` 1 after edges 7 and 8,
                                                    ``dwell_cells`` 0; RESULT unchanged
core soft reset, sample port    core_resets         from before the CTRL write that sets the reset
                                                    bit to 100 ``smp_clk`` edges after the
                                                    release, SMP_REFUSED unchanged and
                                                    SMP_ACCEPTED up by every sample driven
sample soft reset, sample port  smp_resets          SMP_REFUSED unchanged and SMP_ACCEPTED up by
                                                    the samples of ``smp_clk`` edge 6 on
sample soft reset, dwell port   smp_resets          with the core idle, ``dwell_busy`` and
                                                    ``dwell_done`` 0 from the CTRL write that sets
                                                    the reset bit, a ``dwell_start`` at ring edge
                                                    10 after the release taken, ``dwell_done`` 0
                                                    up to ring edge 20
==============================  ==================  ==============================================

``dwell_start`` is held past edge 8 after a core release, until the reply to
the CTRL write is back, because the release edge is known only from that
reply. A start after edge 8 meets a running dwell and is ignored, so the hold
changes nothing. The rise of ``rst_n`` is placed 10 ns after a falling ring
edge, so that the strobes are driven where they must be sampled and no ring
edge meets the rise.

ENTRY after a reset
-------------------

The ring copies all eight sorter entries into ENTRY at the end of every
dwell, valid or not. In release 1.3 the first sorter unit's code, lag and
magnitude had no reset, so a dwell that ended before its search gave a
result showed their power-up values, and after a core soft reset the last
search's fields with the valid bits cleared. The *Interface* chapter now says
that these fields read 0 until a search has filled the entry since the last
``rst_n`` or core soft reset, and the ECO of release 1.4 gives them a reset.

entry_after_reset checks ENTRY after each of these early ends:

* the dwell taken at the rise of ``rst_n``, starved of samples and aborted,
* an abort in the hold,
* an abort 20 samples into the search, long before the correlator's window
  has filled,
* a dwell with SEARCH_LEN 0, which the register map allows and which runs to
  its end without a result,
* after a model-checked dwell (soft_resets dwell 0) and a core soft reset of
  the stopped core, an abort in the hold and one 20 samples into the search.

Before the core reset the run checks the model's ENTRY words, and after it
that the ring has kept them. A mismatch names the first word that differs,
how many of the 16 differ and the seed of the start values, which the runner
passes to every run as ``+powerup_seed``.

On the 1.3 RTL entry_after_reset fails on every seed on exactly these reads,
six mismatches a seed, and on nothing else. It is a listed miss there
(``POWERUP_MISSES``, pattern ``ENTRY_[0-7]_[AB]``): the target passes only if
the run fails on every seed, runs to its verdict, and every mismatch matches
the pattern. On seed 1:

::

  31433.4 ns MISMATCH ENTRY_0_A at 0020 read 02003900 where 00000000 was due after a starved dwell aborted after rst_n, 16 of 16 words differ, start seed 1
  670433.4 ns MISMATCH ENTRY_0_A at 0020 read 06000032 where 00000000 was due after an abort in the hold after a core soft reset, 16 of 16 words differ, start seed 1

The first line shows power-up fields (code 2, lag 0x3900) behind a clear
valid bit. The second shows the model dwell's entry 0 (``86000032`` in the
expected reads) with only its valid bit cleared by the core reset. The ECO's
copy runs with ``POWERUP_MISSES`` empty (``make eco-checks`` passes it so),
and there the run must pass.

The listing was seen to fail both ways. With the miss listed on the ECO's
copy, where the run passes, every row shows ``X`` and the target fails. With
the miss listed on the 1.3 RTL under a pattern of another cause, every row
fails the same way:

::

  ECO copy, miss listed:
  entry_after_reset seed 1: listed miss ENTRY_[0-7]_[AB] did not fail: BENCH PASS
  0 passed, 0 listed misses, 2 failed (... 2 listed misses not failing on their cause)

  1.3 RTL, miss listed, release checks changed as below:
  entry_after_reset seed 1: listed miss failed on another cause: 528.0 ns MISMATCH rst_n release with dwell_start held: dwell_busy 0 after core_clk edge 4, where 1 was due

The second case used a scratch copy of the runs in which every release check
of the table above expected one edge or one sample off. Each check failed on
it, on seed 1 of the 1.3 RTL:

::

  148084.4 ns MISMATCH core reset release with dwell_start held: busy 0 done 1 cells 0 error 1 after core_clk edge 7, where 1 1 0 1 were due
  153533.4 ns MISMATCH core reset: 86 samples accepted and 0 refused from before the reset to after the release, where 86 and 0 were due
  57083.4 ns MISMATCH sample reset release: 20 accepted and 0 refused after the release, where 20 and 0 were due
  133813.6 ns MISMATCH sample reset: dwell_busy 1 dwell_done 0 with the core idle
  528.0 ns MISMATCH rst_n release with dwell_start held: dwell_busy 0 after core_clk edge 4, where 1 was due
  683.4 ns MISMATCH rst_n release: ctl_out 00 0 after ring edge 4 with strobes sampled at edges 1 to 3, where 06 1 was due

The messages of the two counter checks print the correct figures, since only
the comparison was changed.

Results
-------

``make powerup`` ran 16 runs on 32 seeds, 512 runs, on each RTL with 6 jobs:

=================  =============  ===========  ==============  ====================
RTL                Wall time      Simulator    Runs passed     entry_after_reset
=================  =============  ===========  ==============  ====================
1.3 (``rtl/``)     12 min 1 s     718 s        480 of 480      32 listed misses (M)
ECO copy           11 min 34 s    692 s        512 of 512      32 of 32 passed
=================  =============  ===========  ==============  ====================

On the 1.3 RTL entry_after_reset failed on all 32 seeds with six ENTRY
mismatches each and nothing else, and every other run passed. On the ECO's
copy all 512 runs passed. ``make powerup-ci`` (seeds 1 and 2, 32 runs) took
49 s, with 30 passed and entry_after_reset a listed miss on both seeds.
``make powerup-fault`` took 47 s and passed, agc_hold failing on 21 of 32
seeds as before.

Every release count came out exactly, on every seed of both RTLs, for
example on seed 1 of the ECO's copy:

::

  445.0 ns rst_n release: dwell_busy low at core_clk edge 4
  545.0 ns rst_n release: dwell_start held from before the rise, dwell_busy low after edges 4 and 5, high after 6
  783.0 ns rst_n release: strobes of ring edges 1 and 2 dropped, that of edge 3 out after edge 5 with hop 06
  27083.0 ns core reset release: dwell_busy low at core_clk edge 7, first dwell_start taken at edge 8
  148084.0 ns core reset release with dwell_start held: busy low after edges 7 and 8, dwell_done after edge 7, start taken at edge 8
  153533.0 ns core reset: all 86 samples accepted across the reset and release
  57083.0 ns sample reset release: 20 samples accepted from smp_clk edge 6, none refused
  134283.0 ns sample reset: dwell port idle through the reset, start taken at ring edge 10 after the release

======================  ============  =============  ==============
Run                     Round 1       1.3 RTL        ECO copy
======================  ============  =============  ==============
12 locked runs          384 of 384    384 of 384     384 of 384
core_resets             32 of 32      32 of 32       32 of 32
smp_resets              32 of 32      32 of 32       32 of 32
chip_reset_stopped      32 of 32      32 of 32       32 of 32
entry_after_reset       not run       32 listed      32 of 32
======================  ============  =============  ==============

The first full run of release 1.4's first round had failed core_resets on
all 32 seeds at the model-checked dwell that ended the run, with ``read
0000010e at 0048 where 000000f6 was due``. That register is CORE_SEARCHED,
which only ``rst_n`` resets, and the dwells that the core resets had
interrupted had already searched 24 samples. The run then dropped the dwell.
It is back now: ``model_dwell`` takes a snapshot before the dwell and adds
its counters to the expected CORE_SEARCHED and CORE_BANKS, and the dwell
count in RESULT follows on from the last RESULT copied since the core reset.
smp_resets uses the same task, since its sample reset with the core idle adds
an aborted dwell.

``make powerup-ci`` runs the same on seeds 1 and 2 and is part of ``make
ci``, and ``make powerup`` is one of the own checks of ``make signoff`` (on
the 1.3 RTL with its listed miss) and of ``make eco-checks`` (on the ECO's
copy without it).

Clock phases by seed
--------------------

Until commit a62e359 every seed kept the locked runs' clock phases, so only
the start values changed. Since then seeds 2 to 32 move the phases, the
same on all 16 runs of a seed, for example:

::

  power-up seed 2: phase of clock 0 873 ps, 2924 in the locked run
  power-up seed 3: phase of clock 1 250 ps, 13387 in the locked run

``make powerup`` at a62e359 with 6 jobs, on the working build:

=================  =============  ==============  ====================
RTL                Wall time      Runs passed     entry_after_reset
=================  =============  ==============  ====================
1.3 (``rtl/``)     9 min 42 s     480 of 480      32 listed misses (M)
ECO copy           12 min 25 s    512 of 512      32 of 32 passed
=================  =============  ==============  ====================

Every release count came out exactly on every seed, and no release met an
edge of the counted clock. On the 1.3 RTL the listed miss still failed only
on its ENTRY reads, now with all 16 words differing on most seeds where the
fixed phases gave six, since the phases change where the starved dwell
stops. ``make powerup-fault`` failed agc_hold on 22 of 32 seeds (21 with
fixed phases) and passed.

A SYNC_CODE write cut by a core reset
-------------------------------------

The correlator's code store takes the four bytes of a SYNC_CODE word at four
cycles of one rotation, four cycles apart, and the rotation runs on the
control reset. A core soft reset first stops the core, which freezes the
rotation where the gate closes, and then clears the write request, so the
rotation ends after the restart without the remaining bytes.
sync_code_reset shows this on word 5, whose bytes pass at rotation cycles 16,
20, 24 and 28. A CTRL write lands some ring cycles after the SYNC_CODE write,
too late for a rotation of 32 core cycles, so the run holds ``core_clk`` low
five cycles before the byte to cut until the ring asks for the stop. The
gate then closes three cycles later, as it would with the clock running. The
run reads the word from the store itself, since SYNC_CODE cannot be read
over the ring. Every seed of both RTLs gave:

::

  SYNC_CODE write of a4c25b3d over 11223344 cut by a core reset at rotation cycle 18: word 5 holds 1122333d
  SYNC_CODE write of a7c1583e over 1122333d cut by a core reset at rotation cycle 22: word 5 holds 1122583e
  SYNC_CODE write of a6c0593f over 1122583e cut by a core reset at rotation cycle 26: word 5 holds 11c0593f
  SYNC_CODE word 5 written in full before a core reset holds 5ee0c0de after it

``make powerup`` with the run at commit 4dd66b3, on the working
build with 6 jobs: 512 passed and 32 listed misses on the 1.3 RTL (10 min
6 s), 544 of 544 on the ECO's copy (9 min 57 s). The check was seen to fail
while the hold point was set: held two cycles before the byte, the cut came
one byte late (``SYNC_CODE write cut at rotation cycle 21, after 2 bytes
where 1 were due``), and held seven cycles before it, one byte early.

The run does not show that a CTRL write alone, with the clock running, can
land inside a rotation, and it does not search with the cut code.

The sign-off's surviving mutant of the ECO
------------------------------------------

The sign-off's mutant check on the ECO drew a lost reset of the entry
magnitudes in the first sorter unit and did not catch it, since the locked
testbench runs from zeros. ``make powerup-mutant`` removes that reset in a
copy of the ECO's RTL and runs entry_after_reset on seeds 1 to 8, and passes
only if the run fails on a mismatch and on nothing else. At commit
712cb2b, on the working build (12 s), every seed
failed, for example ``ENTRY_0_B at 0021 read 00ef88f2 where 00000000 was due
after a starved dwell aborted after rst_n, 8 of 16 words differ`` on seed 1,
and the target passed. With a patch that changes only a comment it failed
(``FAIL the planted fault was not caught by a mismatch alone``).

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

The release counts have a planted fault of their own.
``tests/powerup/faults/reset_sync_late_release.patch`` gives every reset
synchronizer a third stage, so each domain leaves reset one edge late, and
``make powerup-release-fault`` runs core_resets, smp_resets and
chip_reset_stopped on seeds 1 to 4 with it. At commit 62b847f, on the working
build (15 s), all 12 runs failed on mismatches alone, with 7 to 9 each, and
the target passed. On seed 1 of core_resets and smp_resets:

::

  444.6 ns MISMATCH rst_n release: dwell_busy 1 after core_clk edge 4, where 0 was due
  683.4 ns MISMATCH rst_n release: ctl_out 00 0 after ring edge 5, where 48, the byte of edge 3, was due
  27083.4 ns MISMATCH core reset release: dwell_busy low at edge 8 and first start at edge 9, where 7 and 8 were due
  57083.4 ns MISMATCH first sample after a reset of the stopped sample domain taken at smp_clk edge 7, where 6 was due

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

When these runs were made, the *Interface* chapter gave no minimum time for
``rst_n`` low. It now asks for 300 ns, the pulse held here. Every register
whose value reaches a port resets asynchronously, and the gates of the stop
control open asynchronously on the control resets, so the RTL needs no clock
edge while ``rst_n`` is low. In silicon the minimum is the reset pin's
minimum pulse width of the kit's flops plus the spread of the reset tree,
and the kit's Liberty gives no minimum pulse width for the reset pin. The
testbench keeps the locked testbench's 300 ns. With
``POWERUP_PLUSARGS=+reset_hold_ns=2``, a 2 ns pulse, all 15 runs passed on
seeds 1 to 4 (60 runs, 1 min 32 s).

One start state can still need a clock edge in the simulation. When the
ring's soft reset register of a domain starts at 1, the reset input of that
domain's logic synchronizer is low from time zero, so the synchronizer
clears only at its next gated edge, and its reset net falls then. If the
domain's root gate is also closed from the start, that edge comes only after
``rst_n`` has opened the gate. A pulse shorter than about one period of the
domain's clock could then end with the domain's logic never reset in the
simulation, although silicon resets it by the level. The 300 ns pulse gives
at least six edges of every clock.

Fire counts of the checks without reset
---------------------------------------

The checks of the registers without reset (*Plan*, Registers without reset)
are implications, and one whose antecedent never holds passes without
checking anything. No run had shown that they hold, so the estimator's, the
FFT's, the capture's and the dwell's checks could have passed vacuously.

Each antecedent is now a ``let`` in ``tests/powerup/noreset_checks.sv`` that
the check and a counter share, so the two cannot drift apart. The counter is
a cover with the check's own clock and disable, one for each part of a check
that joins several implications with ``and``, and it prints ``NORESET fired
PART COUNT`` when the run ends. The three ring checks that hold at every edge
count every ring edge out of reset, and the entry check also counts the edges
at which it looks at a valid ENTRY copy. The sorter check looked at valid
entries only inside its function, so a valid entry in either unit is now its
antecedent, with the same result on every edge.

``tests/powerup/noreset_fired.py`` reads the twelve logs of ``make
noreset-check``, writes the table below to build/noreset/fired.txt, and fails
on a part that fires in no run, a log without the count line of a part, a
missing log, an unparsed count line, an assertion without a counter, and a
part listed as unreachable (``NORESET_UNFIRED``) that fires. ``make
noreset-check`` runs it after the runs, so ``make ci``, the own checks of
``make signoff`` and ``make eco-checks`` all get it. The count lines come
after ``BENCH PASS``, and the runner leaves them out when it looks for the
verdict on the last line.

Both RTLs were run with two simulator jobs side by side, the ECO's copy with
``ECO_CHECK_VARS`` and only its ``noreset-check``:

=================  =====================  ==============  ==========
RTL                Runs                   Parts fired     Wall time
=================  =====================  ==============  ==========
1.3 (``rtl/``)     8 passed, 4 listed     60 of 60        1 min 44 s
ECO copy           12 passed              60 of 60        1 min 42 s
=================  =====================  ==============  ==========

The runs' verdicts are those of release 1.4 before the counters. An earlier
round of the same runs took 1 min 18 s on each RTL, with less load from the
sign-off run that shared the machine. The two tables are the same to the
count, since the ECO changes only the reset of the first sorter unit's
fields. On the 1.3 RTL:

::

  part                        workload stop_restart soft_resets long_stop capture_lags backlog ring_protocol few_cells   abort   flush dwell_port agc_hold      total
  a_agc_port                       724          745        1431      1343         5363    1324          1048      2736    2496     400       1172     1203      19985
  a_agc_word                       724          745        1431      1343         5363    1324          1048      2736    2496     400       1172     1203      19985
  a_xbuf_read                      724          744        1401      1070         5363    1324          1048      2736    2496     106       1170     1203      19385
  a_dwell_sample                   682          442        1019       582         4446    1282           964      2568    1056      93        907      682      14723
  a_dwell_estimate                   1            1           2         1            3       1             2         4       1       0          0        1         17
  a_dwell_snapshot                   3            7          18         6            5       3             5         6       6       4          2        3         68
  a_corr_window.first              300           60         240       200         3300     900           200      1040     400       0          7      300       6947
  a_corr_window.ahead             2100          420        1680      1400        23100    6300          1400      7280    2800       0         49     2100      48629
  a_corr_segment                  9600         1920        7680      6400       105600   28800          6400     33280   12800       0        224     9600     222304
  a_corr_accumulator               300           60         240       200         3300     900           200      1040     400       0          7      300       6947
  a_corr_bank                     4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_lag.current               300           60         240       200         3300     900           200      1040     400       0          7      300       6947
  a_corr_lag.result               4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_index.abs                4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_index.square             4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_index.result             4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_magnitude.abs            4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_magnitude.square         4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_corr_magnitude.result         4800          960        3840      3200        52800   14400          3200     16640    6400       0        112     4800     111152
  a_sorter_entry                 91072        24089       79850     42946       278560   56979         67034    212374   68635       0       3914    68838     994291
  a_capture_divider.dividing        15           15          30        15           45      15            30        60      30       0          0       15        270
  a_capture_divider.armed           11           11          22        11          824      11            22        44      22       0          0      250       1228
  a_capture_write                  256          256         512       256          768     256           512      1024     305       0          0      256       4401
  a_mid_read                       128          128         256       128          384     128           256       512     128       0          0      128       2176
  a_codes_read                      16            4          12         6           12       4             8        26       6       0          0        6        100
  a_spec_read                     8192          512        3072      1536         1536     512          1024      9728    3072       0          0     3072      32256
  a_recip_read                    8192          512        3072      1536         1536     512          1024      8960    3072       0          0     3072      31488
  a_resid_read.taps                384            0          96        48            0       0             0       352     144       0          0      144       1168
  a_resid_read.response            128          128         256       128          384     128           256       512     128       0          0      128       2176
  a_fft_bank_read.fft0           17664         1392        7200      3600         4176    1392          2784     20736    6624       0          0     6624      72192
  a_fft_bank_read.fft1           17664         1392        7200      3600         4176    1392          2784     21072    6624       0          0     6624      72528
  a_fft_operand                  44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_multiply.stage0          44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_multiply.stage1          44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_multiply.stage2          44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_sum.rounded              44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_sum.sum                  44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_output.output            44096         3488       17984      8992        10464    3488          6976     52896   16576       0          0    16576     181536
  a_fft_output.odd               30240         2256       12064      6032         6768    2256          4512     36024   11360       0          0    11360     122872
  a_fft_output.odd_bottom        28448         2144       11392      5696         6432    2144          4288     34064   10688       0          0    10688     115984
  a_fft_pending                  28448         2144       11392      5696         6432    2144          4288     34064   10688       0          0    10688     115984
  a_fft_pair                     42496         3388       17384      8692        10164    3388          6776     51190   15976       0          0    15976     175430
  a_fft_bank_port.address0       32384         2600       13296      6648         7800    2600          5200     38344   12144       0          0    12144     133160
  a_fft_bank_port.address1       32384         2600       13296      6648         7800    2600          5200     38640   12144       0          0    12144     133456
  a_fft_bank_port.data0          14720         1208        6096      3048         3624    1208          2416     17608    5520       0          0     5520      60968
  a_fft_bank_port.data1          14720         1208        6096      3048         3624    1208          2416     17568    5520       0          0     5520      60928
  a_gram_lane.stage0              3856          964        2892      1446         2892     964          1928      6266    1446       0          0     1446      24100
  a_gram_lane.stage1              3856          964        2892      1446         2892     964          1928      6266    1446       0          0     1446      24100
  a_gram_lane.stage2              3856          964        2892      1446         2892     964          1928      6266    1446       0          0     1446      24100
  a_gram_lane.post                3856          964        2892      1446         2892     964          1928      6266    1446       0          0     1446      24100
  a_gram_lane.post_base            840          210         630       315          630     210           420      1365     315       0          0      315       5250
  a_recip_pipeline.stage1          120           30          90        45           90      30            60       275      45       0          0       45        830
  a_recip_pipeline.log               0            0           0         0            0       0             0        80       0       0          0        0         80
  a_recip_pipeline.recip           120           30          90        45           90      30            60       195      45       0          0       45        750
  a_est_code                      1024          256         768       384          768     256           512      1664     384       0          0      384       6400
  a_resp_read                      512          128        1536       512         1536     512          1028      2048       0       0          0      512       8324
  a_ring_entry.copy              18834         8048       23650     16725        52177   12872         16494     42279   26673    3533       9566    17003     247854
  a_ring_entry.valid              1950         4343       11575      1738        35075    1950          8647     30516   10468       0       6612     1939     114813
  a_ring_invalid_entry           18834         8048       23650     16725        52177   12872         16494     42279   26673    3533       9566    17003     247854
  a_ring_output                  18834         8048       23650     16725        52177   12872         16494     42279   26673    3533       9566    17003     247854

Every part fires. flush starts no search and dwell_port no estimate, so their
zeros are expected. The divider's logarithm (``a_recip_pipeline.log``) fires
in few_cells alone, because it serves only pruning and few_cells is the one
run that writes PRUNE. ``a_resid_read.taps`` needs a second pass, which six
runs program. No check needed a corrected antecedent, and no reason in the
reasons table changed.

The ECO patch edits the checks file too. Its hunks still apply, the third at
an offset of 129 lines, so only that hunk's line numbers and the file's index
line were brought up to date, and the patched copy is the same as before.

The fire check was seen to fail. ``make noreset-fired-fault`` copies the logs
and plants three faults, then lists a part that fires. Each fails, and the
last copy passes once its zeroed part is listed:

::

  FAIL test=few_cells: no count line for 1 parts, first a_dwell_estimate
  FAIL test=agc_hold: no log build/noreset/fired_fault/log/test=agc_hold.log
  FAIL a_recip_pipeline.log never fired in any run
  FAIL a_recip_pipeline.log is listed as never firing but fired 80 times
  LISTED a_recip_pipeline.log: planted

In the simulator, a scratch copy of the checks whose logarithm antecedent
was made unreachable (``log_valid && recip_valid``) passed all twelve runs (8
passed, 4 listed misses), and ``make noreset-check`` failed on the table alone:

::

  FAIL a_recip_pipeline.log never fired in any run
  noreset-fired: 59 of 60 parts of 36 checks fired in 12 runs, 0 listed, 1 failed

An unparsed count line (``42496x``) failed the same way. ``make
noreset-fault`` still fails the window check as before.

Not run and open
----------------

* The runs keep the bench seed of each locked run. The clock phases move
  with the start seed, but the waits of the locked runs do not.
* No run models metastability, so every release shows its shortest count.
* The start values come from the simulator's trial two-state mode. The
  testbench stays four-state, so an unknown value can still reach the block
  from the testbench before the first chip reset.
* The 1.3 failure was repeated on one seed in 96 here, against two in 16 in
  Verilator, because the two simulators draw different values. Its cause is
  the same.
* The planted fault was not tried at the 130 MHz grade.
* No release in the extra runs met an edge of the counted clock on any seed,
  with fixed or with moved phases, so the branches that skip such an event
  never ran.
* The release checks were seen to fail on a changed expectation (below the
  table of results) and on a release one edge late in every domain (Planted
  fault), not on a release late in one domain alone.
* The early ends of entry_after_reset cover an abort before the search and
  one 20 samples into it, but not an abort in the last samples before the
  correlator's first result.
* An abort before the search after a full dwell without a core reset between
  them (the sorter's old list with its valid bits) is not checked.
* A fire count shows that an antecedent held, not that the register was
  unknown at that edge. Only the window check has been seen to fail on a
  faulty design (its planted fault), and the counts do not tell a read just
  after a soft reset from a later one.
* The counts are summed over the runs, so a part that stops firing in one run
  but fires in another passes. The logarithm part rests on few_cells alone.
* The counters run only in ``make noreset-check``, not in the power-up bench,
  on netlists or at the 130 MHz grade. ``make noreset-flops`` was not run
  for this change, since it needs the synthesized netlists. It reads only the
  check labels, which did not change.
