Branch coverage after the local clock gates (run C1)
====================================================

The sign-off's coverage check runs the locked top-level bench (the twelve
runs that ``design.json`` lists) on the RTL in Verilator and counts the
branches it reaches. Its branch figure fell from 98.1% in R4 (commit 69749e6,
21 branches unreached) to 94.1% in R5, with the same bench:

.. code-block:: text

   branches: 94.144 % (at least 90), 1061 of 1127 covered; not rtl/dms_agc.sv:174 (case),
   rtl/dms_dwell.sv:532 (cond_then), rtl/dms_dwell.sv:662 (else), rtl/dms_est.sv:1075
   (cond_then) and 62 more

The check still passes its bar of 90%. C1 finds out why each of the 66
branches is unreached, and adds a unit-bench check for every one that a unit
bench can reach. Line numbers below are those of the RTL of R5 (release 1.1).

What was run
------------

We built the RTL of 69749e6 and the current RTL with the locked bench in
Verilator 5.046 with ``--coverage-line`` and two-state start values, as the
sign-off builds it, ran the twelve runs of each and summed the counts. This
gives back both lists of unreached branches exactly (21 and 66), beside 33
points in constant functions that the sign-off does not count. Two probes
then ran on both RTLs: one bound to ``dms_recip`` that records which table
entries and shifts a request reaches and which are reached in cycles with no
request in flight, and one in a copy of the RTL that counts, behind each of
the 100 local gates, the edges at which each OR term of the gate's enable
opens the gate alone. Neither probe is kept. Last, every unit bench was built
with ``--coverage-line`` from its own file list and run once, the unit
benches ran in ``make unit``, and each new check ran once on a bad input.

Cause of the drop
-----------------

Of the 66 branches, 20 were unreached in R4 as well, for the same reasons,
and 46 are new: 45 in ``dms_recip`` and one in ``dms_est``. One branch that
R4 missed is now reached (``dms_dwell.sv:779``, ``search_len == 0``), and only
through the reset fault described under Findings.

In R4 the divider's pipeline registers loaded on every cycle. Between
requests ``index_q`` took the index of ``log_in``, which is the tap energy
(its partial sums during the energy reads, and its last value otherwise), and
``log_out`` fed the antilogarithm table on every cycle as well. The pipeline
gate (*Channel estimator*, Reciprocal and logarithm, and *Plan*, Power) now
holds these registers between requests, so only a request's own operand
reaches the tables. The requests reach the same entries in both runs: 42
logarithm entries, 37 antilogarithm entries and the shifts -2, -1, 0 and 2.
The other 22 logarithm entries, 22 antilogarithm
entries and shift 1 were reached in R4 only in cycles with no request in
flight, whose results nothing read.

The estimator's sequencer ran its ``S_IDLE`` arm on every idle cycle in R4,
1,200,449 times over the twelve runs. The estimate gate passes an edge in
``S_IDLE`` only with ``est_start`` or while the reset is asserted, so in R5
the arm ran 17 times, each time with ``est_start``, and its branch without a
start is never taken.

Branches by unit
----------------

"Bench" means the locked top-level bench. Every check named in the last
column fails its bench when the branch is not reached, and compares the
result with the model's vectors or with a plain reference in the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Branch
     - Why the bench misses it
     - Unit-bench check
   * - ``dms_recip.sv`` 95, 96, 99, 100, 102, 103, 109, 110, 114, 116 to 127
       and 133: logarithm entries 1, 2, 5, 6, 8, 9, 15, 16, 20, 22 to 33
       and 39
     - R5: no request of the bench has these six bits under its leading one.
       R4 reached them only between requests (above).
     - ``tb_recip`` (new): every index at every lead of the reciprocal's range
       and of the 36-bit logarithm, each counted when its request is in the
       table, results against a reference built from the table formulas
   * - ``dms_recip.sv`` 207, 213 to 224, 226, 230, 232, 239, 240, 243, 244,
       248 and 249: antilogarithm entries 19, 25 to 36, 38, 42, 44, 51, 52,
       55, 56, 60 and 61
     - As above.
     - ``tb_recip``, every antilogarithm entry that can be reached
   * - ``dms_recip.sv`` 260, shift 1
     - No reciprocal of the bench lies in 2048 to 4095. R4 reached it between
       requests.
     - ``tb_recip``, shifts -2 to 2 by reciprocals
   * - ``dms_recip.sv`` 258 and 277, shift 3 and saturation
     - Missed by R4 too. A reciprocal's operand is raised to at least 1024,
       so its shift is at most 2, and a shift of 3 (the only one that
       saturates) comes only from a logarithm of 512 to 1023, whose
       reciprocal output nobody reads. No tap energy of the bench lies there.
     - ``tb_recip``, logarithms with the leading one at bit 9, and the
       reciprocal output after them held to the reference
   * - ``dms_recip.sv`` 231, 237, 242, 246, 250
     - Unreachable by design: antilogarithm entries 43, 49, 54, 58 and 62.
     - None. The entry is bits 7:2 of 256 minus a logarithm entry, and no
       logarithm entry gives these five. ``tb_recip`` derives the five from
       the reference table and prints them.
   * - ``dms_est.sv`` 1355, ``S_IDLE`` without a start
     - New in R5 (above). Unreachable in functional operation.
     - ``tb_est``: 32 cycles with ``scan_en`` high, in which the open gates
       must leave the estimator idle, and a case afterwards
   * - ``dms_est.sv`` 1075, more than eight cells
     - Missed by R4 too. The dwell controller never asks for more than eight
       cells, so this is unreachable from the chip's ports.
     - ``tb_est``, ``eight`` started with ``est_cells`` = 15 against the
       ``eight`` vectors (*Channel estimator*, Ports: more is taken as 8)
   * - ``dms_est.sv`` 1464, 1511 and 1662, no pass
     - Missed by R4 too. No bench run writes 0 passes into EST_CTRL, and the
       dwell controller starts no estimate without cells. With no pass the
       responses are written while the recursions still run, so ``S_DONE``
       waits.
     - ``tb_est``, ``empty`` and ``nopass`` against the model, counting the
       starts with no step, the merges that end in the write and 731 cycles
       waiting in ``S_DONE``
   * - ``dms_est.sv`` 1589, pruned in the last pass
     - Missed by R4 too. The ``few_cells`` dwells prune three cells, all
       before their last pass.
     - ``tb_est``, a silent midamble with one pass: every tap zero, all three
       cells pruned and no add-back step
   * - ``dms_est.sv`` 1616, nothing left after the add-backs
     - Missed by R4 too. It needs every cell pruned before the last pass,
       which only a silent capture gives (*Channel estimator*, Pruning).
     - ``tb_est``, the silent midamble with two passes: three add-backs, then
       the write through a merge
   * - ``dms_est.sv`` 1667 and ``dms_gram.sv`` 479, ``default`` of the state
       machines
     - Unreachable by design.
     - None. The state registers take only the 19 and 11 named values, from
       reset on.
   * - ``dms_fft.sv`` 281, conjugate of a weight with imaginary part -32768
     - Missed by R4 too. The estimator conjugates only spectra of the codes,
       whose parts stay within about 16,400, and taps, which saturate at
       32,767, so this is unreachable from the chip's ports.
     - ``tb_fft`` (new): 2,512 butterflies and products on the operand port
       against a plain reference, 256 of them with the saturating conjugate
   * - ``dms_dwell.sv`` 532, cell limit above eight
     - Missed by R4 too. No run writes a maximum of more than 8 cells into
       EST_CTRL.
     - ``dms_dwell_tb``, a dwell with a limit of 15 and DETECT 0: eight cells
       estimated, their codes and RESULT checked
   * - ``dms_dwell.sv`` 662, no free bank
     - Missed by R4 too. No run leaves both response banks with the ring when
       a dwell reaches its estimate.
     - ``dms_dwell_tb``, the dwell with both banks held, after the fault in
       its wait was mended (Findings)
   * - ``dms_agc.sv`` 174, gain mantissa 2
     - Missed by R4 too. The bench fixes gain codes 8 and 12, and its free
       AGC blocks choose codes of mantissa 1 and 3.
     - ``dms_agc_tb``, 166 words at gain code 14 against the model, counted
   * - ``dms_reset_sync.sv`` 24, scan-mode bypass
     - The bench ties ``scan_mode`` low. The scan shift simulation of the
       stitched netlist runs with it high.
     - ``tb_clkrst`` (new): in scan mode all five resets follow ``rst_n``
       between clock edges, with both soft resets and stops requested, and
       each differs from its synchronizer at least once
       (*Clocks, stops and resets*, Scan mode)

Unit-bench coverage
-------------------

Built with Verilator's ``--coverage-line`` from their own file lists, the unit
benches reach 59 of the 66 branches: all but the five antilogarithm entries
and the two ``default`` arms.

``tb_est`` did not run under Verilator before (*Channel estimator*,
Verification). It changed its inputs on the rising clock edge, and under
Verilator the estimator's gated registers saw those changes in the same edge,
so no estimate ever started. The bench now changes its inputs on the falling
edge. In the simulator it prints the same figures and verdicts as before, and
Verilator now gives the same lines. The run record *Unit benches in
Verilator* traces this and the faults of ``tb_ring`` and ``tb_xbuf``, and
``make unit-verilator``, part of ``make ci``, now builds and runs every unit
bench in Verilator.

Each new check was seen to fail once, on a copy of its bench with one edit:

=============================  ==============================================  ==============================
Check                          Edit                                            Result
=============================  ==============================================  ==============================
``tb_est`` reach counters      ``eight`` started with 8 cells; ``scan_en``     FAIL branches not reached,
                               left low; ``empty`` and ``nopass`` left out;    naming the counter at 0, exit 1
                               silent case with two passes only; with one
                               pass only (five copies)
``tb_est`` silent cases        pruned mask 0x03 expected; two add-backs        FAIL silent, two passes, exit 1
                               expected
``tb_recip`` reach             leads 10 to 13 only, no logarithm below lead    FAIL not reached: reciprocal
                               10, fixed operands in the mixed requests        shift -2 shift 3 saturation
``tb_recip`` results           logarithm entry 5 of the reference one higher   FAIL 32 results differ
``tb_fft`` reach               weight imaginary part 0x8001 for 0x8000         FAIL no conjugate ... reached
``tb_fft`` results             reference conjugate without saturation          FAIL 404 results differ
``tb_clkrst``                  ``scan_mode`` left low                          FAIL on the resets and on all
                                                                               five bypasses
``dms_agc_tb``                 first 128 samples only, before gain code 14     no word scaled by a gain code
                                                                               of mantissa 2, exit 1
``dms_dwell_tb`` bank wait     the old wait for CAP_DONE                       no dwell waited for a free
                                                                               bank, exit 1
``dms_dwell_tb`` limit         EST_CTRL 0x84 for 0xF4; DETECT left at the      no dwell had a cell limit
                               fourth entry                                    above eight; 3 errors, exit 1
=============================  ==============================================  ==============================

Findings
--------

Gate enables. Every one of the 145 OR terms of the 100 local gates' enables
opens its gate alone at least once in the bench, and every gate opens. No
term is left unexercised. The test enables (``scan_en``) stay low in the
bench. The scan shift simulation of the stitched netlist raises them, and now
``tb_est`` does for the estimator's gates.

Reset of gated registers. Six registers with a reset value other than zero
sit behind local gates whose enables have no reset term: SEARCH_LEN,
SUBFRAME_LEN, CAP_OFFSET and the two fields of EST_CTRL in ``dms_dwell``, and
AGC_BLOCK in ``dms_regs_smp``. In a two-state simulation the reset synchronizers start at
zero, so their outputs never fall, and the registers take their reset values
only from clock edges during the reset, which their gates now hold back. Under
Verilator, as the sign-off runs the bench, R5 leaves all six at zero after
the chip reset, where R4 gave the reset values (read at 400 ns in
``dwell_port``):

======  ==========  ============  ==========  ======  =========  =========
Run     SEARCH_LEN  SUBFRAME_LEN  CAP_OFFSET  passes  max cells  AGC_BLOCK
======  ==========  ============  ==========  ======  =========  =========
R4      12800       12800         11744       4       8          12800
R5      0           0             0           0       0          0
======  ==========  ============  ==========  ======  =========  =========

The first dwells of ``dwell_port`` therefore searched with SEARCH_LEN 0, which
is where ``dms_dwell.sv:779`` was reached. In silicon the asynchronous reset
sets these registers (*Interface*, Register map), and so it does in the
simulator's four-state run of ``dwell_port`` on R5, where the synchronizers
fall from unknown to 0 and all six read their reset values at 400 ns. The
estimator's and the recursion's gates already open while the reset is
asserted, for this reason. Release 1.2 adds the reset to the enables of the
five gates of these registers (*Plan*, RTL freeze; design review Q1).

Dwell unit bench. Its check that a dwell with both banks held waits for a
release waited for CAP_DONE right after ``search_start``, when CAP_DONE of the
previous dwell is still high. The 2,000 cycles without an estimate therefore
fell in the search, the bank was released before the capture ended, and the
dwell never waited. The wait now starts a cycle later, and the dwell waits
2,002 cycles in ``BANK``.

Proposed exclusions
-------------------

These are not in ``signoff/``. Each is unreachable from the chip's ports by
design:

- ``dms_recip.sv`` 231, 237, 242, 246 and 250, because no logarithm entry
  leads to antilogarithm entries 43, 49, 54, 58 and 62.
- ``dms_est.sv`` 1667 and ``dms_gram.sv`` 479, because the state registers
  hold only named states.
- ``dms_est.sv`` 1355, because the estimate gate passes no edge to an idle
  estimator without a start, except with ``scan_en`` high.
- ``dms_est.sv`` 1075 and ``dms_fft.sv`` 281, because the dwell controller
  never asks for more than eight cells and the estimator never conjugates
  -32768. Both are checked at their own unit's ports.
- ``dms_reset_sync.sv`` 24, because the bench is functional and ties
  ``scan_mode`` low. The bypass is checked by ``tb_clkrst`` and by the scan
  shift simulation.

What stays open
---------------

The locked bench is unchanged, so the sign-off's figure stays at 94.1% until
exclusions are accepted. Without the 11 branches above it would be 55
unreached of 1116 (95.1%). The other 55 are reachable from the ports (gain
codes, EST_CTRL values, held banks, silent captures and the operands of the
divider) and are checked only by the unit benches, which the sign-off does
not run. ``make unit`` passes: six benches in the simulator, the ring
model test, and 7 passed, 0 failed for the search benches.
