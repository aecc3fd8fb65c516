Search path
===========

The search path takes the front end's samples, scales them in a block AGC,
correlates every new sample against the 32 SYNC-DL codes at every half-chip
lag, keeps the eight strongest codes and captures the TS0 midamble of a later
subframe for the estimator. The dwell sequencer in the core runs these steps
for each dwell. This chapter specifies the arithmetic bit for bit, the order in
which samples are used and the core registers that steer the search. The Python
model in ``model/search.py`` implements every rule given here, and the unit
testbenches compare the RTL against it.

Sample path
-----------

Block AGC
~~~~~~~~~

The AGC (``dms_agc``) runs on the gated sample clock. It registers
``fe_valid``, ``fe_i`` and ``fe_q`` at the port and scales every valid sample
with the current gain code. It never waits for the crossing buffer, so a
sample that arrives while the buffer is full is scaled, offered and refused
there.

A gain code ``c`` of 5 bits has an exponent ``e = c[4:2]`` and a mantissa step
``m = c[1:0]``, and stands for the gain (4 + m) * 2^e / 4, from 1 (code 0) to
224 (code 31). Each code is a little more than the one before it, so a larger
code never means a smaller gain. A component ``x`` of 12 bits becomes::

    y = saturate16(floor(x * (4 + m) * 2^e / 4))

where the product with 4 + m is a signed-digit shift-add form (4x, 4x + x,
4x + 2x, 8x - x) and ``saturate16`` clips to -32768 and 32767. For example, the
reset gain code 16 (gain 16) maps the input full scale 2047 to 32752, and code
1 maps -1 to -2. The crossing-buffer word is ``{I[15:0], Q[15:0]}``.

The gain is chosen again at the end of every block of AGC_BLOCK valid samples.
Over the block the AGC keeps the peak, the largest of ``|I|`` and ``|Q|``, and
the new gain code is the largest code whose gain keeps the peak at or below
16384 (peak * (4 + m) * 2^e <= 65536). An empty block (peak 0) gives code 31.
The last sample of a block is still scaled with the old gain, and the new gain
applies from the next sample on. With the peak at 16384, rounding to the
correlator's 8 bits puts it at 64, which leaves headroom for noise peaks that
the block did not see. The block counter counts modulo 16384, so AGC_BLOCK = 0
gives blocks of 16384 samples. A new AGC_BLOCK ends the running block when its
count reaches the new value, so a block already past it runs on until the
counter wraps, or until a hold or a sample soft reset starts a new block.

With AGC_FIXED bit 0 set, the gain is AGC_FIXED bits 5:1 and the blocks do
not change it.

Gain hold
~~~~~~~~~

For each dwell the core raises ``agc_hold_req`` (a level) and the AGC freezes
its gain, which is the one chosen from the last full block. While the request
is seen, the block counter and the peak are held at zero, so the first block
after the release is a full block of new samples. The AGC answers with
``agc_hold_ack`` three sample cycles after the freeze, which is long enough for
every word scaled with the old gain to have reached the crossing buffer before
the core flushes it. ``agc_gain`` is a copy of the frozen code, taken as the
acknowledge rises, and the core takes it into RESULT. The copy is kept on the
sample domain's control reset, because the core reads it on a clock that runs
through a sample soft reset. The core drops the
request when the capture has ended, and it raises it for a new dwell only
after it has seen the acknowledge fall, so that a late acknowledge of the
previous dwell never starts a search.

Window rounding
~~~~~~~~~~~~~~~

The correlator keeps 8-bit I and Q. Each 16-bit component is rounded half up
and saturated::

    w = min(127, floor((y + 128) / 256))

so 32767 becomes 127, -32768 becomes -128, 127 becomes 0 and 128 becomes 1.

Correlator
----------

Correlation and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~

The samples of a search are numbered from 0, the first sample after the
flush. The window holds 127 samples, and lag ``n`` uses samples ``n`` to
``n + 126``, so it is complete when sample ``n + 126`` arrives. For code ``g``
with chip bits ``b_k`` (1 stands for -1), the correlation at lag ``n`` is::

    C(n, g) = sum over k = 0..63 of s[n + 2k] * conj((1 - 2 b_k) * j^k)

Because ``conj(j^k)`` only swaps and negates, a chip product is one of
(I, Q), (Q, -I), (-I, -Q) and (-Q, I) for k mod 4 = 0 to 3, negated when
``b_k`` is 1. Both parts of C lie within +-8192 and are kept in 15 bits. The
magnitude is the power scaled into 24 bits::

    M(n, g) = floor((Re(C)^2 + Im(C)^2) / 16)

which is at most 2^23. A code that matches the window exactly with amplitude
``a`` on every chip gives Re(C) = 64a and M = 256a^2.

Lanes and schedule
~~~~~~~~~~~~~~~~~~

A lag has 256 pairs of code and eight-chip segment. They are worked through in
segment order, so pair ``p`` is segment ``p / 32`` of code ``p mod 32``. In
each cycle the LANES lanes take LANES consecutive pairs, and a lag takes
ceil(256 / LANES) cycles.

========  ==================  =================================
LANES     Cycles a sample     Margin to 46.875 cycles a sample
========  ==================  =================================
6         43                  8%
8         32                  32%
12        22                  53%
========  ==================  =================================

The code store is a rotating register of ceil(256 / LANES) * LANES bytes, one
byte (eight chips) a pair, padded with unused bytes where LANES does not divide
256. It moves by LANES bytes every cycle, so lane ``i`` always reads byte
``i`` and is back at its start after every sample. The 32 complex accumulators
form a second rotating register of 32 entries, which moves by LANES entries
every cycle and by the remaining pairs in the last cycle of a sample, so that
code ``g`` is again at entry ``g`` when the sample is done. A lane adds its
segment's eight chip products to the accumulator at its position, or starts it
afresh on the code's first pair. No lane needs a selector for its code, and
the schedule is the same for every value of LANES.

The segment registers hold the eight window samples of the segment at hand,
one copy for each pair of lanes. When LANES divides 32 a cycle never spans two
segments and one register a copy is enough. Otherwise a second register holds
the next segment, and each lane takes the one its pair falls in.

After the last cycle of a sample the 32 accumulators are copied to a result
bank. Two magnitude units read the bank during the next sample, codes ``i``
and ``16 + i`` in the same cycle for i = 0 to 15, and hand the results to the
sorter three cycles later. The bank is free again long before the next copy,
which comes at least 22 cycles later.

A new sample enters the window in the last cycle of the previous one, so
back-to-back samples take exactly ceil(256 / LANES) cycles each. The first 126
samples of a search only fill the window and take one cycle each.

SYNC-DL code store
~~~~~~~~~~~~~~~~~~

A SYNC_CODE write is performed between samples. The store makes one full
rotation, as for a sample, and the code's four bytes are replaced as they pass
the lanes' end. The write therefore takes ceil(256 / LANES) cycles. The store,
its rotation counter and the pair counter are reset only by the chip reset, so
a soft reset of the core keeps the codes. A sample cut short by a soft reset
finishes its rotation after the restart, and its results are dropped. A write
cut short in the same way may leave its code partly written, and since the
ring does not count it as performed, the host writes it again.

Sorter
------

The sorter keeps the eight strongest codes, one entry a code, each at its best
lag. Entries are ranked by magnitude, and on equal magnitudes the lower code
ranks first. A code's best lag is the earliest lag that reached its largest
magnitude, so a later result of a listed code replaces the entry only with a
strictly larger magnitude. The final list is therefore the eight highest
ranked codes, each with its largest magnitude and the first lag it occurred
at. For example, with results (lag 0, code 4, 100), (lag 1, code 4, 100),
(lag 2, code 3, 100), (lag 3, code 4, 120) and (lag 4, code 20, 120), the list
is code 4 at lag 3, code 20 at lag 4, then code 3 at lag 2.

Two insertion units take one result a cycle each, codes 0 to 15 and codes 16
to 31. Each compares the result against its eight entries in parallel. A new
code goes where the ranking puts it and the weaker entries shift down by one,
the last one falling out. A listed code with a larger magnitude moves up in
the same way. At the end of the search the merge feeds the second unit's list
into the first unit, one entry a cycle, so the first unit then holds the
final list. Since every result of a sample reaches the sorter, a sample is
always a burst with every code.

Dwell sequence
--------------

The dwell sequencer (``dms_dwell``) runs one dwell after each accepted
``dwell_start``. The dwell port itself is specified in the *Interface* chapter.

1. Hold. The sequencer raises ``agc_hold_req`` and waits for the acknowledge.
   It takes the frozen gain for RESULT.
2. Flush. It pulses ``flush`` to the crossing buffer and waits until
   ``flush_busy`` is low. The next sample read is sample 0 of the search.
3. Search. It feeds SEARCH_LEN + 126 samples to the correlator, which gives
   SEARCH_LEN lags (0 to SEARCH_LEN - 1). It then waits for the last results
   to reach the sorter. CORE_SEARCHED counts these samples.
4. Merge. The sorter merges its two lists. The number of cells is the number
   of valid entries with a magnitude of at least DETECT, but at most the
   maximum cells of EST_CTRL (and at most 8). With no cell, or with the
   overflow bit set by the search, the dwell goes on to the report.
5. Capture. With L the lag of the strongest entry, the capture starts at the
   first sample after the search whose index is congruent to L + CAP_OFFSET
   modulo SUBFRAME_LEN, and takes 256 samples into ``u_mid``. The sequencer
   then drops the hold request. If the buffer was full since the flush, it
   sets the overflow bit and goes on to the report.
6. Bank. It waits for a response bank that the ring does not hold.
7. Estimate. It pulses ``est_start`` and waits for ``est_done``. It then hands
   the bank to the ring.
8. Report. It sends RESULT, EST_CYCLES and the entries to the ring and waits
   for the acknowledge, then ends the dwell. The dwell port pulses
   ``dwell_done``, and ``dwell_cells`` and ``dwell_error`` hold the outcome
   until the next accepted ``dwell_start``.

Outside the search and the capture the core keeps reading the crossing buffer
and discards the samples, so the buffer only fills while the core is stopped.
Between the search and the capture it reads nothing until the capture start is
known, because those samples count towards the capture index. The buffer holds
them meanwhile, which takes a few sample periods.

Capture start
~~~~~~~~~~~~~

The search consumes samples 0 to SEARCH_LEN + 125. The capture starts at::

    S = F + ((L + CAP_OFFSET - F) mod SUBFRAME_LEN), F = SEARCH_LEN + 126

so it never uses a sample that the search has already consumed. With the
default slot timing a cell at L = 500 gives L + 11744 = 12244, which is inside
the 12926 searched samples, so the capture starts one subframe later, at
sample 25044. With a short window of SEARCH_LEN = 1000, CAP_OFFSET = 1500 and
SUBFRAME_LEN = 1056, lag 0 gives sample 1500, lag 1055 gives 1499 and lag 1056
gives 1500 again. A SUBFRAME_LEN of 0 counts as 16384.

Word ``a`` of ``u_mid`` holds sample S + a, and the estimator works on the
half-chip phase L mod 2 (``est_phase``).

Estimator hand-over
~~~~~~~~~~~~~~~~~~~

``est_code`` gives the basic midamble code m = 4g + k for each cell slot, in
sorter order, where ``k`` is the two-bit field of code ``g`` in MID_K0
(g = 0 to 15) or MID_K1 (g = 16 to 31). ``est_cells``, ``est_code`` and
``est_phase`` are stable from the capture to the next dwell. EST_CYCLES is the
number of core cycles from the cycle of ``est_start`` to the cycle of
``est_done``, and 0 for a dwell without an estimate. An estimate cut by an
abort shows the cycles up to the abort.

The core uses the two response banks in turn, starting with bank 0. A bank
handed to the ring is used again only after the host has released it, and the
ring returns each bank with a toggle of its own. A dwell that finds its next
bank still held waits before the estimate, with the capture already done.
The turn of the banks is kept through a core soft reset, so the first dwell
after one uses the bank after the last one handed over.

Abort and soft reset
~~~~~~~~~~~~~~~~~~~~

An abort drops the hold request and waits until the correlator, the sorter,
the flush and a running estimate have finished, so that nothing of the dwell
reaches the next one. It then reports with aborted set and no bank handed
over. The entries show the first insertion unit's list as it stood, since only
a finished search is merged.

A soft reset of the core resets the sequencer, the correlator's results, the
sorter, the capture and the core's side of the ring toggles. It keeps the
configuration registers, the code store, the snapshot counters and the record
of which banks the ring holds, because the host may still be reading one. A
dwell cut by the soft reset ends in the first cycle after the core logic leaves
reset, without a report to the ring. The dwell count in RESULT restarts from 0,
since it belongs to the sequencer.

Results
~~~~~~~

==========  =======  ============================================================
Register    Bits     Meaning
==========  =======  ============================================================
RESULT      7:0      dwells ended since the core's reset, aborted ones too
RESULT      11:8     cells handed to the estimator, 0 after an abort or an overflow
RESULT      12       error: aborted or overflow
RESULT      13       the dwell was aborted
RESULT      14       the read side saw the crossing buffer full during the dwell
RESULT      19:15    AGC gain code during the search, 0 if the hold was not reached
RESULT      20       bank of the last hand-over
RESULT      28:21    ``est_pruned`` at ``est_done``, 0 without an estimate
EST_CYCLES  31:0     core cycles from ``est_start`` to ``est_done``
ENTRY_i_A   31       entry i holds a code
ENTRY_i_A   28:24    code g
ENTRY_i_A   13:0     lag
ENTRY_i_B   23:0     magnitude M
==========  =======  ============================================================

Overflow is taken from CORE_HIGH_WATER at the end of the search and again at
the end of the capture. It flags a full buffer as seen by the read side, which
is where a refused word becomes possible. The mark is cleared by the dwell's
flush and follows the occupancy from then on, so the second look covers every
sample that the dwell uses: the search, the samples counted towards the
capture's start and the capture itself. A core stop during the wait for the
capture, for example, fills the buffer and sets the bit. A dwell with the bit
set runs no estimate, so it ends with the error bit, ``dwell_error`` high,
``dwell_cells`` 0 and no response bank handed to the ring, as an aborted dwell
does.

Core registers
--------------

The core configuration registers are reset only by the chip reset, so they
survive a soft reset of the core. A write is performed in the core a few
cycles after the ring accepts it. SEARCH_LEN is read once, as the search
starts, and EST_CTRL and PRUNE once, at ``est_start``, so a write during the
search or the estimate applies to the next dwell. The other registers are read
while their step runs: DETECT and the cell limit when the merge ends,
SUBFRAME_LEN and CAP_OFFSET while the capture waits for its first sample, and
MID_K0 and MID_K1 at ``est_start``. A write that meets such a step takes effect
in the running dwell or the next one, and the order is free, so the host
should write them between dwells.

=============  ======  ========  ===================================================
Register       Bits    Reset     Meaning
=============  ======  ========  ===================================================
SEARCH_LEN     13:0    12800     lags searched in a dwell
SUBFRAME_LEN   13:0    12800     samples a subframe, for the capture start
CAP_OFFSET     13:0    11744     capture offset from the strongest lag
EST_CTRL       2:0     4         Gauss-Seidel passes
EST_CTRL       7:4     8         maximum cells
PRUNE          31:0    0         pruning threshold, passed to the estimator
DETECT         23:0    0         least magnitude of a cell
MID_K0         31:0    0         k of code g in bits 2g+1:2g, g = 0 to 15
MID_K1         31:0    0         k of code 16 + g in bits 2g+1:2g
=============  ======  ========  ===================================================

The default CAP_OFFSET of 11,744 samples is derived from the slot structure
in the *Plan* chapter.

Unit interfaces
---------------

All signals are on the gated core clock, except those of ``dms_agc`` (sample
clock) and the dwell port (ungated core clock).

=======================================  ====  ==========================================
``dms_corr``                             Dir   Meaning
=======================================  ====  ==========================================
``search_start``                         in    the next sample is sample 0
``smp_valid``, ``smp_data[31:0]``        in    a sample, taken when ``smp_ready``
``smp_ready``                            out   a sample can be taken in this cycle
``code_wr``, ``code_wr_addr[5:0]``,      in    SYNC_CODE write, held until done
``code_wr_data[31:0]``
``code_wr_done``                         out   one-cycle pulse, write performed
``res_valid``, ``res_lag[13:0]``,        out   magnitudes of codes i and 16 + i
``res_index[3:0]``, ``res_mag_low``,
``res_mag_high``
``idle``                                 out   no sample and no result in progress
=======================================  ====  ==========================================

=======================================  ====  ==========================================
``dms_sorter``                           Dir   Meaning
=======================================  ====  ==========================================
``clear``                                in    empty both lists
``res_*``                                in    results from the correlator
``merge``                                in    merge the lists, one pulse
``busy``                                 out   merging
``entry_valid[7:0]``, ``entry_code``,    out   final list after the merge, strongest
``entry_lag``, ``entry_mag``                   first
=======================================  ====  ==========================================

=======================================  ====  ==========================================
``dms_capture``                          Dir   Meaning
=======================================  ====  ==========================================
``cap_clear``                            in    the next sample is sample 0
``smp_valid``, ``smp_data[31:0]``        in    every sample of the dwell after the flush
``cap_arm``, ``cap_lag[13:0]``           in    find the start phase from L
``cap_offset``, ``subframe_len``         in    CAP_OFFSET and SUBFRAME_LEN
``cap_armed``                            out   start phase known, 16 cycles after the arm
``cap_done``                             out   256 words written, estimator owns ``u_mid``
``mid_rd_en``, ``mid_rd_addr[7:0]``,     in    estimator reads, data two cycles later
``mid_rd_data[31:0]``                    out
=======================================  ====  ==========================================

``dms_dwell`` connects these units with the crossing buffer's read side, the
AGC hold, the estimator and the ring crossings under the names of the
integration contract.

Verification
------------

``model/test_search.py`` checks the model's rules (gain choice, rounding,
chip products, tie rules, capture start) and that the committed vectors in
``tests/cases/search/`` are what ``model/gen_search_vectors.py`` writes. The
testbenches in ``tests/unit/search/`` compare the RTL with those vectors.

=========================  ==================================================================
Testbench                  What it checks
=========================  ==================================================================
``dms_agc_tb``             326 AGC words, with gain changes and a hold in mid-stream, and
                           that some are scaled by a gain code of mantissa 2
``dms_corr_sorter_tb``     every magnitude of 200 lags and the final entries, and that
                           back-to-back samples take ceil(256 / LANES) cycles
``dms_sorter_tb``          a sorter fed with 32 codes every 16 cycles, with many ties
``dms_capture_tb``         the first captured sample and all 256 words for five lags
``dms_dwell_tb``           eleven dwells against the model's entries and capture start:
                           the configuration's reset values after a reset that is low
                           from time 0, aborts in every step, a dwell that waits with
                           both banks held, a soft reset in mid-search and a cell limit
                           of 15 taken as 8
=========================  ==================================================================

``dms_corr_sorter_tb`` is run with LANES = 6, 8 and 12.
