Plan
====

Moers-DMS is the TD-SCDMA DwPTS and midamble scanner of a drive-test receiver
chip. The chip looks at one carrier (1.28 Mcps) at a time, and for each dwell
the block searches one subframe of samples for the 32 SYNC-DL codes at every
half-chip lag, keeps the eight strongest codes, captures the TS0 midamble of a
later subframe and solves the joint least-squares 16-tap channel responses of up
to eight co-channel cells. The host reads the results over the control ring.

The block is one flat level, ``moers_dms``, in IHP SG13G2 with about 54,000
standard cells and nine SRAMs. The requirements estimate about 31,000 cells.
The first synthesis gave more than twice that, for the causes given under
*Size from the first synthesis* below, and the plan's size follows it. The
local clock gates of release 1.1 (*Power*) removed the feedback multiplexers
of the gated banks and took the count from about 75,000 to about 54,000. It closes at 120 MHz at the slow corner
(1.08 V, 125 C) in two modes, functional (``func``) and scan shift
(``shift``). The parameter ``LANES`` sets the number of correlator lanes and
with it the size of the block. Eight are planned and any value from 6 to 12 is
accepted.

The dwell
---------

A dwell covers one carrier. With the default settings it runs as follows.

1. The host stops the sample domain over the ring (CTRL bit ``smp_stop``),
   retunes the front end and restarts the sample domain. If the core domain was
   stopped after the last dwell, the host restarts it as well. It then waits
   for ``dwell_busy`` to go low and pulses ``dwell_start``.

2. The dwell sequencer asks the AGC to hold its gain, through a request and
   an acknowledge that cross between the core and sample domains. The AGC
   freezes the gain that it chose at the end of its last full block
   (AGC_BLOCK samples) and acknowledges once every word scaled with an
   earlier gain is already in the crossing buffer. The gain stays fixed until
   the capture ends and is reported with the dwell's result (RESULT bits
   19:15). So the magnitudes that the sorter ranks and the midamble that the
   estimator fits are all on one scale.

3. After the acknowledge the crossing buffer is flushed. The read side
   records the synchronized write pointer and steps its own read pointer by
   one word a cycle until it reaches it, discarding the words on the way
   (CORE_FLUSHED counts them). We step rather than jump because the write side
   sees the read pointer through a Gray-code synchronizer, which is only safe
   for a pointer that moves one count at a time. Flushing a full buffer takes
   256 core cycles (2.1 us). About six new samples arrive meanwhile, and they
   are kept as the first samples of the search.

4. The search. The correlator consumes samples in real time and correlates
   every lag (SEARCH_LEN lags, 12,800 half-chip lags or one subframe by
   default) with all 32 SYNC-DL codes. A lag spans 127 samples (64 chips at two
   samples a chip), so the search takes SEARCH_LEN plus 126 samples. The sorter
   keeps the best lag of each code and ends with the eight strongest codes. We
   call the lag of the strongest one L.

5. The capture. The capture unit writes 256 samples (128 chips at both half-chip
   phases) of the TS0 midamble into ``u_mid``. It starts at the first sample
   after the search whose index equals L + CAP_OFFSET modulo SUBFRAME_LEN, with
   the samples counted from the first one that the search used. The default
   offset of 11,744 samples follows from the slot structure. The SYNC-DL
   starts at chip 896 of a subframe (TS0 of 864 chips and the 32-chip guard of
   the DwPTS), and the 128-chip basic code of the next subframe's TS0 midamble
   starts at chip 6,400 + 352 + 16, after the first data field and the
   midamble's 16-chip cyclic extension. The distance is 5,872 chips, or 11,744
   samples. A cell found early in the window cannot be captured in the
   subframe that the search has just used. For example, with L = 500 the
   sample 12,244 went by during the search, so the capture starts at sample
   25,044, one subframe later.

6. The estimate. The estimator takes the cells from the sorter (entries of at
   least DETECT, at most the EST_CTRL maximum), each with its basic midamble code
   4g + k, where g is the cell's SYNC-DL code and k is set per code in MID_K0
   and MID_K1, and works on the half-chip phase of L. It needs a response bank
   that the ring does not hold. A bank stays with the ring from the moment it
   is handed over until the host releases it (RELEASE), so when the host has
   left both banks unreleased the estimator waits, with ``dwell_busy`` still
   high. It then runs the Gauss-Seidel passes (four by default) with pruning
   and writes 16 taps for each cell into the bank.

7. The end. The bank is handed to the ring, the results and counters are
   copied to the ring registers, ``dwell_done`` pulses for one cycle and
   ``dwell_cells`` and ``dwell_error`` show the outcome. The host reads RESULT,
   the ENTRY registers and the responses, and writes RELEASE when it no longer
   needs the bank. It may then stop the core domain until the next dwell.

Outside the search and capture the core keeps draining the crossing buffer
and discards the samples, so the sample side never waits on the core during a
dwell. While the core is stopped the buffer fills in 100 us. A full buffer
refuses the next word and counts it (SMP_REFUSED), and the AGC takes every
valid sample whatever the buffer holds, so a restarted sample domain accepts
samples within its restart bound even while the core is still stopped. The next flush discards
whatever the buffer holds.

The default search needs about 606,000 core cycles (12,926 samples at 46.875
cycles a sample). With the wait for the capture and the estimate a whole dwell
takes between about 5.6 and 10.6 ms. The testbench programs short windows
through SEARCH_LEN, SUBFRAME_LEN, CAP_OFFSET and AGC_BLOCK.

The dwell port flops run on the ungated core clock, so the port keeps its
meaning while the core logic is stopped. ``dwell_busy`` is high during a dwell
and also while the core domain is stopped, stopping, restarting or in reset,
and a ``dwell_start`` that arrives while it is high is ignored. ``dwell_done``
is a one-cycle pulse made on the ungated clock, so a stop can never stretch it.
The exact cycle rules, aborts and the outcome of requests that meet are in the
*Interface* chapter, and the dwell sequencer's own steps in the *Search path*
chapter.

Units
-----

The cell counts below are the first estimates, in logic cells before
scan insertion and before the buffers that synthesis and repair add. With
eight lanes they come to about 32,400. The sample window (127 samples of 8-bit
I and Q) and the SYNC-DL code store (2,048 bits) alone hold over 4,000
flip-flops. The first synthesis recounted them by unit, and the count that
replaces them follows the table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 20 10

   * - Unit
     - Domain
     - Job
     - Memories
     - Cells, estimate
   * - ``dms_clkrst``
     - all
     - root stop gates, stop control, reset synchronizers, scan bypass
     -
     - 150
   * - ``dms_ring``
     - ring
     - ring receiver and forwarder, ring registers, code loads, response reads,
       ring side of the crossings
     - ``u_resp`` port B
     - 2,500
   * - ``dms_regs_smp``
     - sample
     - ring writes and counter snapshots of the sample domain
     -
     - with ``dms_ring``
   * - ``dms_agc``
     - sample
     - block AGC, gain hold, crossing buffer writes
     -
     - 1,200
   * - ``dms_xbuf``
     - sample, core
     - crossing buffer, Gray pointers and their synchronizers, flush, counters
     - ``u_xbuf``
     - 400
   * - ``dms_corr``
     - core
     - sample window, SYNC-DL code store, segment registers, lanes, code
       accumulators, magnitudes
     -
     - 7,000 + 700 a lane
   * - ``dms_sorter``
     - core
     - eight strongest codes, two insertion units and the final merge
     -
     - 2,200
   * - ``dms_dwell``
     - core
     - dwell sequencer, dwell port, core registers, core side of the ring
       crossings
     -
     - 600
   * - ``dms_capture``
     - core
     - TS0 midamble capture
     - ``u_mid``
     - 250
   * - ``dms_fft``
     - core
     - 128-point radix-2 FFT and IFFT, bin-wise complex products
     - ``u_fft0``, ``u_fft1``
     - 5,000
   * - ``dms_recip``
     - core
     - logarithmic ROM divider for the reciprocals of the recursion
     -
     - 1,500
   * - ``dms_est``
     - core
     - Gauss-Seidel sequencer, inverse Gram matrices, second multiply-accumulate
       lane, tap update, pruning, response writes
     - ``u_spec``, ``u_recip``, ``u_codes``, ``u_resid``, ``u_resp`` port A
     - 6,000

The search path from the AGC to the capture is described in the *Search path*
chapter, and the estimator in the *Channel estimator* chapter.

Size from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (run S2, eight lanes, slow corner) counted 70,036 logic
cells and 74,675 with the buffers that synthesis adds. The table splits the
logic cells by unit, from a synthesis that keeps the units apart
(``make cells``, which gives 70,071 with the units' boundaries kept). Flops
are counted before the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 50

   * - Unit
     - Estimate
     - S2
     - Flops
     - Cause of the gap
   * - ``dms_corr``
     - 12,600
     - 31,668
     - 6,808
     - The window (127 x 16 bits), the code store (256 x 8 bits, rotating with
       the lanes), the segment registers (1,280 bits), the 32 accumulators and
       the 32-entry result bank (30 bits each) hold about 7,300 bits. Each
       flop has a load or rotate multiplexer in front of it, which synthesis
       builds as an ``a22oi`` and an inverter, so storage alone costs about
       three cells a bit. The estimate counted the storage at about one cell a
       bit.
   * - ``dms_est``
     - 6,000
     - 13,628
     - 2,491
     - The Levinson-Trench recursion that builds the inverse Gram matrices was
       added after the estimate, with its own registers and multiply-accumulate
       steering.
   * - ``dms_fft``
     - 5,000
     - 8,127
     - 1,422
     - The butterfly and product pipeline registers and the bank write
       registers.
   * - ``dms_sorter``
     - 2,200
     - 5,339
     - 705
     - Two insertion units and the final merge compare 24-bit magnitudes in
       every entry.
   * - ``dms_ring``
     - 2,500
     - 4,099
     - 1,120
     - Ring registers, code load and response read staging, and the ring side
       of the crossings.
   * - ``dms_dwell``
     - 600
     - 3,391
     - 666
     - The dwell results and counters held for the ring, and the core
       registers.
   * - other units
     - 3,500
     - 3,819
     - 784
     - ``dms_agc``, ``dms_xbuf``, ``dms_recip``, ``dms_capture``,
       ``dms_regs_smp``, ``dms_clkrst`` and the top, each near its estimate.
   * - total
     - 32,400
     - 70,071
     - 13,996
     -

No value of ``LANES`` from 6 to 12 comes near 31,000 (run S1: 77,342 cells at
six lanes, 88,391 at twelve), because the lanes are a small part of the
correlator next to its storage. We keep eight lanes, which use 32 of the
46.875 cycles of a sample and leave the real-time margin that six lanes would
not. Nothing was removed or added to move the count. The outline is derived
from this count under *Sizes and margins*.

Memories
--------

Every SRAM sits in a wrapper that ties the BIST pins off, sets ``A_DLY`` (and
``B_DLY``) to 1 and captures the read data in flip-flops next to the macro. A
read issued in cycle t therefore returns its data in cycle t + 2. The macro
inside each wrapper is named ``u_macro``. Sizes are from the kit's LEF views,
and every macro has its signal pins on its south edge when unrotated.

.. list-table::
   :header-rows: 1
   :widths: 10 24 16 36 14

   * - Instance
     - Macro
     - Port clocks
     - Contents
     - Size (um)
   * - ``u_xbuf``
     - RM_IHPSG13_2P_256x32
     - A write sample, B read core
     - sample FIFO, one sample a word
     - 702.83 x 136.97
   * - ``u_mid``
     - RM_IHPSG13_1P_256x32
     - core
     - captured midamble, 256 samples
     - 416.64 x 118.78
   * - ``u_fft0``, ``u_fft1``
     - RM_IHPSG13_1P_64x64
     - core
     - FFT banks, two complex values of 16 + 16 bits a word
     - 784.48 x 64.36 each
   * - ``u_spec``
     - RM_IHPSG13_1P_512x64
     - core
     - midamble spectra, 8 cells x 128 bins, two bins a word
     - 784.48 x 191.34
   * - ``u_recip``
     - RM_IHPSG13_1P_512x64
     - core
     - inverse Gram matrices, 8 cells x 72 values, two values a word
     - 784.48 x 191.34
   * - ``u_codes``
     - RM_IHPSG13_1P_256x64
     - core
     - 128 basic midamble codes, two words a code, loaded after the chip reset
     - 784.48 x 118.78
   * - ``u_resid``
     - RM_IHPSG13_1P_256x32
     - core
     - residual spectrum E (128 bins) and the taps of the eight cells
     - 416.64 x 118.78
   * - ``u_resp``
     - RM_IHPSG13_2P_256x32
     - A write core, B read ring
     - responses, two banks of 8 cells x 16 taps
     - 702.83 x 136.97

The nine macros cover 785,874 um2.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. The ring domain always runs. The
ring stops the sample domain for each retune and the core domain between
dwells, each at a latch-based root gate whose enable comes from a
synchronizer on the ungated clock, so that a stopped domain still sees its
restart.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 38

   * - Clock
     - Pin
     - Period
     - Root gate
     - Sinks
   * - ``core_clk``
     - south edge
     - 8.333 ns
     - ``u_core_gate``
     - behind the gate: core logic, seven single-port macros, ``u_xbuf``
       port B, ``u_resp`` port A. Ungated: stop control, read side's pointer
       synchronizer, dwell port flops
   * - ``smp_clk``
     - inner edges of the notch
     - 32.552 ns
     - ``u_smp_gate``
     - behind the gate: AGC, crossing buffer write side and ``u_xbuf``
       port A, sample-domain registers. Ungated: stop control, write side's
       pointer synchronizer
   * - ``ring_clk``
     - west edge
     - 50 ns
     - none
     - ring logic, ``u_resp`` port B

In ``shift`` all three clocks run at 40 ns.

Each stoppable domain has two resets, both asserted by ``rst_n`` and each
released by its own synchronizer. The control reset is clocked by the ungated
clock and covers the stop control, the crossing buffer pointers and their
synchronizers, the configuration registers and, in the core, the dwell port
and the SYNC-DL code store. It comes out of reset with the gate open, so the
logic reset can release after power-on. The logic reset covers the rest of the
domain and is released by a synchronizer clocked by the gated clock, as an
ordinary sink of the tree. The domain's soft reset asserts it as well. The
ring domain has a single reset from ``rst_n``.

A soft reset (CTRL bits ``smp_reset`` and ``core_reset``) is applied only to a
stopped domain. Setting it on a running domain first closes the root gate, and
the reset asserts once the ring has seen the stop acknowledged. No clock edge
then reaches the domain's flops or macros while the reset changes them, which
protects the contents of ``u_codes`` from address flops that would otherwise be
cleared inside the macro's setup window. The reset releases after the restart.
The configuration registers, both code stores (the SYNC-DL flops and
``u_codes``) and the crossing buffer pointers survive a soft reset, so the
host does not reload anything after one. In the cycle that the ring asserts a
domain's soft reset it clears its own side of every crossing with that domain
and refuses writes to the domain until the release comes back through a
synchronizer. The words in the crossing buffer stay, and after the restart
they are read as usual.
In ``scan_mode`` every synchronized reset is ``rst_n`` itself, so the tester
controls it.

The crossings, the stop and restart sequences and their bounds are given in
the *Clocks, stops and resets* chapter.

Registers without reset
-----------------------

Of the 14,002 flops of the synthesized netlist, 7,378 have no reset. The kit
has no flop without a reset pin, so for these synthesis ties ``RESET_B`` high
(``sg13g2_dfrbpq_1``, and ``sg13g2_sdfrbpq_1`` or ``_2`` after the scan swap).
They are data registers: the correlator's window, segments, accumulators and
result bank alone hold 4,712 of them. A power-up value of such a register must
never be seen. Every group below is written before it is read after each
reset, and no group rests on data that the interface leaves free. The first
sorter unit's entry fields are not in the table, although the second unit's
are, and the end of this section says why.

The reason is the same after a soft reset. The ring asserts a soft reset only
with the domain's root gate closed, so no clock edge reaches these registers
during that reset and they keep whatever they held. Every reader is qualified
by a register that the logic reset clears (a valid bit, a state or a count),
so the old values are no more visible than random ones. For the same reason a
clock gate that opens in reset, such as the recursion's, is no argument for a
register without reset: its clock does not run during a soft reset.

``tests/powerup/noreset_reasons.csv`` holds the table, and ``make
noreset-flops`` matches every such flop of a netlist against it by unit and
register. It fails on a flop that no row names, on a row that names no flop
and on a netlist that cannot be read. ``make noreset-check`` runs the twelve
bench runs in four states with ``tests/powerup/noreset_checks.sv`` bound into
the block. The registers start unknown, are made unknown again at every logic
reset of their domain, and each check asserts that its group is known
wherever its reader uses it. ``make noreset-fault`` applies a patch that
starts the correlator 16 samples before its window is full, and the window
check must fail on it.

.. list-table::
   :header-rows: 1
   :widths: 9 22 6 9 40 14

   * - Unit
     - Registers
     - Flops
     - Class
     - Reason
     - Check
   * - ``u_agc``
     - ``i_q``, ``q_q``
     - 24
     - written first
     - Port flops, loaded at every edge with ``valid_q`` (reset), read only with it.
     - ``a_agc_port``
   * - ``u_agc``
     - ``wr_data``
     - 32
     - written first
     - Loaded with ``valid_q``, written to the buffer only with ``wr_valid`` (reset).
     - ``a_agc_word``
   * - ``u_xbuf``
     - ``u_xbuf.b_rdata``
     - 32
     - written first
     - Read capture, taken only with ``rd_valid`` (reset), two edges after a read below the write pointer.
     - ``a_xbuf_read``
   * - ``u_dwell``
     - ``smp_data``
     - 32
     - written first
     - Loaded with ``rd_valid``, taken by the correlator at a start and by the capture with ``take``.
     - ``a_dwell_sample``
   * - ``u_dwell``
     - ``est_code``, ``est_cells``, ``est_phase``
     - 61
     - written first
     - Loaded in ARM before ``est_start``, the estimator uses the first ``est_cells`` codes.
     - ``a_dwell_estimate``
   * - ``u_dwell``
     - ``cr_snap_*``
     - 169
     - written first
     - Loaded in the edge that toggles ``cr_snap_ack_tgl`` (reset), copied by the ring after that toggle.
     - ``a_dwell_snapshot``
   * - ``u_corr``
     - ``window``
     - 2,032
     - written first
     - ``count`` (reset, cleared by ``search_start``) holds the lanes off for the 126 samples that fill it.
     - ``a_corr_window``
   * - ``u_corr``
     - ``segment_current``
     - 512
     - written first
     - Loaded at each start and advance, used for a kept result only while ``active`` and ``wanted``.
     - ``a_corr_segment``
   * - ``u_corr``
     - ``g_acc.value``
     - 960
     - written first
     - The first pair of a code replaces the sum, the bank takes it only with ``copy`` (reset).
     - ``a_corr_accumulator``
   * - ``u_corr``
     - ``bank``
     - 960
     - written first
     - Loaded with ``copy``, read only while ``draining`` (reset).
     - ``a_corr_bank``
   * - ``u_corr``
     - ``lag_current``, ``res_lag``
     - 28
     - written first
     - Loaded with each start and with ``copy``, taken by the sorter only with ``res_valid``.
     - ``a_corr_lag``
   * - ``u_corr``
     - ``index_abs``, ``index_square``, ``res_index``
     - 12
     - written first
     - Shifted with the drain, read with the magnitude stage valid of the same depth.
     - ``a_corr_index``
   * - ``u_corr``
     - ``u_mag_low.*``, ``u_mag_high.*``
     - 208
     - written first
     - Each stage loads with its valid (reset), ``out_mag`` is read only with ``out_valid``.
     - ``a_corr_magnitude``
   * - ``u_sorter``
     - ``u_high.*``
     - 344
     - written first
     - Loaded with the entry's valid bit (reset, cleared by ``clear``), compared and merged only under it.
     - ``a_sorter_entry``
   * - ``u_capture``
     - ``dividend``, ``remainder``
     - 30
     - written first
     - Loaded by ``cap_arm``, read only while dividing or armed (both reset).
     - ``a_capture_divider``
   * - ``u_capture``
     - ``write_address``, ``write_data``
     - 40
     - written first
     - Loaded with ``take``, written to ``u_mid`` only with ``write`` (reset).
     - ``a_capture_write``
   * - ``u_capture``
     - ``u_mid.rdata``
     - 32
     - written first
     - Read capture, the estimator reads only after ``cap_done``, when all 256 words are written.
     - ``a_mid_read``
   * - ``u_est``
     - ``code_reg``
     - 128
     - written first
     - Both words of a code are shifted in before ``corr_running`` (reset) starts.
     - ``a_est_code``
   * - ``u_est``
     - ``u_codes.rdata``
     - 64
     - written first
     - Read capture, the codes are loaded over the ring after the chip reset.
     - ``a_codes_read``
   * - ``u_est``
     - ``u_spec.rdata``
     - 64
     - written first
     - Read capture, each spectrum is written before the passes read it.
     - ``a_spec_read``
   * - ``u_est``
     - ``u_recip.rdata``
     - 32
     - written first
     - Read capture, each inverse Gram matrix is written before the passes read it.
     - ``a_recip_read``
   * - ``u_est``
     - ``u_resid.rdata``
     - 32
     - written first
     - Read capture, the old taps of the first pass and of a pruned cell are read and discarded.
     - ``a_resid_read``
   * - ``u_est``
     - ``u_fft.u_fft0.rdata``, ``u_fft.u_fft1.rdata``
     - 128
     - written first
     - Read captures, a stage reads only what the stage before it wrote.
     - ``a_fft_bank_read``
   * - ``u_est``
     - ``u_fft.twiddle_q``, ``u_fft.op_*``
     - 163
     - written first
     - Loaded at every pipeline edge, read only under ``op_tag.valid`` (reset).
     - ``a_fft_operand``
   * - ``u_est``
     - ``u_fft.mult_a``, ``u_fft.u_cmul.*``
     - 386
     - written first
     - Read only under the ``mult_tag`` valid of each depth (reset).
     - ``a_fft_multiply``
   * - ``u_est``
     - ``u_fft.a_re_rounded``, ``u_fft.a_im_rounded``, ``u_fft.sum_*``
     - 182
     - written first
     - Read only under ``mult_tag[2]`` and ``sum_tag`` valid (reset).
     - ``a_fft_sum``
   * - ``u_est``
     - ``u_fft.out_top``, ``u_fft.out_bottom``, ``u_fft.even_*``
     - 128
     - written first
     - Read only with ``out_valid``, the even pair until its odd partner.
     - ``a_fft_output``
   * - ``u_est``
     - ``u_fft.pending_*``
     - 72
     - written first
     - Loaded with an odd result, read only with ``pending`` (reset).
     - ``a_fft_pending``
   * - ``u_est``
     - ``u_fft.pair_*``
     - 70
     - written first
     - Read by the estimator only with ``pair_valid`` (reset).
     - ``a_fft_pair``
   * - ``u_est``
     - ``u_fft.bank_addr``, ``u_fft.bank_wdata``
     - 140
     - written first
     - Used by the bank only with ``bank_en`` and ``bank_we`` (reset).
     - ``a_fft_bank_port``
   * - ``u_est``
     - ``u_gram.lane_*_q``, ``u_gram.u_lane0.*``, ``u_gram.base_d``, ``u_gram.post_in``
     - 207
     - written first
     - Read only under the lane tag of each depth or ``post_valid`` (reset).
     - ``a_gram_lane``
   * - ``u_est``
     - ``u_recip_div.*``
     - 42
     - written first
     - Read only with the stage valid of each depth (reset).
     - ``a_recip_pipeline``
   * - ``u_resp``
     - ``b_rdata``
     - 32
     - written first
     - Returned by the ring only for a RESPONSE read, one edge after it.
     - ``a_resp_read``

The ring's ENTRY registers are copied from all eight entries of the first
sorter unit at the end of a dwell, valid or not, and the interface does not
leave the fields of an invalid entry free. The 344 field flops of the first
unit (code, lag and magnitude) therefore have an asynchronous reset on the
unit's logic reset, the one that clears the valid bits. An invalid entry
reads 0 until a search has filled it, and after that it holds what an earlier
search left. The second unit's fields are only read under their valid bits
and stay without reset. ``a_ring_invalid_entry`` checks that an invalid ENTRY
never holds unknown fields, and the power-up run entry_after_reset checks the
0 at the ports.

Release 1.3 had no reset on the first unit's fields, and a dwell that ended
before its search (an early abort, or SEARCH_LEN 0) left their power-up
values readable in ENTRY_i_A and ENTRY_i_B. Release 1.4 added the reset by an
ECO on the 1.3 layout (``eco/``, which runs at commit 87f3fe5), and since
release 1.5 it is in the RTL.

A check whose antecedent never holds passes without checking anything. Each
check therefore also counts the clock edges, out of reset, at which each part
of its antecedent holds (a cover with the check's own clock and disable), and
``make noreset-check`` fails if a part holds in none of the twelve runs. A
part that no run can reach would be listed in a CSV with its reason
(``NORESET_UNFIRED``), and fails once it fires. All 60 parts of the 36 checks
fire. The rarest are below, from ``make noreset-check`` in the clean run of
release 1.5 (run record *Sign-off of release 1.5*), with the same counts as
in release 1.4 (run record *Power-up from random start values*, Fire counts
of the checks without reset).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - Part
     - Edges, 12 runs
     - Runs
     - Why so few
   * - ``a_dwell_estimate``
     - 17
     - 10
     - one edge per estimate started
   * - ``a_dwell_snapshot``
     - 68
     - 12
     - one ring copy per write to SNAP
   * - ``a_recip_pipeline.log``
     - 80
     - 1
     - the divider's logarithm serves pruning alone, which only few_cells turns on (PRUNE not 0)
   * - ``a_codes_read``
     - 100
     - 10
     - two reads per cell of an estimate
   * - ``a_capture_divider.dividing``
     - 270
     - 10
     - 15 edges per capture
   * - ``a_recip_pipeline.recip``
     - 750
     - 10
     - 15 reciprocals per cell of an estimate
   * - ``a_resid_read.taps``
     - 1,168
     - 6
     - old taps are kept only from the second pass on

Floorplan
---------

The outline is an L around the front end's down-converter, which takes a
480 x 520 um notch in the northeast corner. Nothing of ours is placed, routed
or strapped in the notch. In the outline of release 1.2 (2,720 x 1,566 um,
*Outline*) the north arm is 2,240 um wide and the part south of the notch is
1,046 um high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - inner corner, west and south of the notch
     - AGC and sample pins, ``u_xbuf`` below the AGC with its pins facing south
   * - southeast
     - correlator and sorter, logic only, next to the pins of ``u_xbuf``
   * - south edge, east of the macros
     - dwell sequencer, dwell pins, clock, reset and scan pins, ``u_core_gate``
   * - west half
     - estimator and FFT logic between the macro rows
   * - north edge of the north arm
     - ``u_resp`` at the west end, then ``u_spec``, pins facing south
   * - west middle
     - ``u_fft0`` and ``u_fft1`` as a facing pair around a shared channel for
       the butterfly's bank registers, ``u_mid`` and ``u_resid`` back to back
       above them
   * - south edge, west part
     - ``u_recip`` and ``u_codes`` side by side, pins facing north
   * - west edge
     - ring pins and ring logic, south of ``u_resp``

Macros stand in rows with their pins facing the logic that uses them. A macro
whose pins face south is placed unrotated (R0) and one whose pins face north
is mirrored about the x axis (MX). No macro is turned by 90 degrees. Every
macro has a halo of at least 40 um, and where the pins of two macros face each
other a channel is left between them for the capture registers and their
nets. The crossing buffer's write side is driven from the AGC north of it, so
those nets run around the macro's short edge, which the sample period easily
allows.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Interface
     - Ports
     - Edge
   * - samples
     - ``smp_clk``, ``fe_valid``, ``fe_i``, ``fe_q``
     - inner edges of the notch
   * - ring
     - ``ring_clk``, ``ctl_in_data``, ``ctl_in_frame``, ``ctl_out_data``,
       ``ctl_out_frame``
     - west edge, in chain order
   * - dwell
     - ``dwell_*``
     - south edge
   * - clock, reset and test
     - ``core_clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - south edge

The power grid uses four layers, and signals route on Metal1 to TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - standard-cell rails
   * - Metal5
     - horizontal
     - straps across the macros' vertical Metal4 supply pins (``VDD!``,
       ``VDDARRAY!`` and ``VSS!``, where ``VDDARRAY!`` joins VDD)
   * - TopMetal1
     - vertical
     - the block's straps, down to the Metal1 rails and the Metal5 straps
   * - TopMetal2
     - horizontal
     - the chip's power straps, which are the block's supply pins

Each clock enters next to the logic it drives. ``core_clk`` enters on the
south edge east of the macros, where ``u_core_gate`` is placed beside the pin.
From the gate a trunk on the upper metals runs to the middle of the core logic
and the tree is balanced from there. The ungated branch that feeds the stop
control, the dwell port flops and the read side's pointer synchronizer leaves
before the gate. It is balanced with the gated tree, because these flops
exchange data with logic behind the gate. The macro clock pins may be tapped up to 0.3 ns
early to give the read paths time. ``smp_clk`` enters on the notch edge next to
``u_smp_gate``, and its small tree covers the AGC and the write side of
``u_xbuf`` at the inner corner. ``ring_clk`` enters on the west edge and drives
the ring logic and port B of ``u_resp``.

Scan
----

Scan is full, with ten chains that never mix domains, so no chain needs a
lockup latch between clocks. The chains are stitched by location after the
first global placement. Until then the scan ports stand in the RTL with the
outputs tied low.

========  ===========================  =========================================
Chain     Ports                        Flip-flops
========  ===========================  =========================================
0 to 7    ``scan_in[7:0]``,            core domain, gated and ungated, split
          ``scan_out[7:0]``            into eight chains whose lengths differ by
                                       at most one
8         ``scan_in[8]``,              sample domain
          ``scan_out[8]``
9         ``scan_in[9]``,              ring domain
          ``scan_out[9]``
========  ===========================  =========================================

The test enable of the two root gates is ``scan_mode``, which holds them open
for the whole test, and that of the local clock gates is ``scan_en``, which
opens them during shift. In ``scan_mode`` the resets come from ``rst_n``
directly. The macros are not scanned, but their wrappers' read registers are
on the chains.

Power
-----

Release 1.0 (run R4) draws 98.0 mW on the testbench's workload run, by the
sign-off's method: every net's activity from a simulation of the routed
netlist, the typical corner and the extracted wires. Registers take 63.1 mW
and the clock network 30.9 mW, against 2.8 mW of logic and 1.2 mW in the
SRAMs, because every flip-flop of a domain is clocked on every cycle whether
it loads or not. Synthesis holds each enable with a feedback multiplexer and
infers no clock gate, since the registers are kept for the RTL check. The
correlator takes half of the power (50.5 mW with its share of the clock
tree), the estimator with its FFT and recursion a third (32.5 mW). The run
record *Power before local clock gating* gives the figures by unit and group.

The same record gives each register bank's share of its domain's cycles in
which any of its bits changes, on the workload and on one default dwell. The
workload spends most of its time in the estimator (its cycle counter runs in
47% of the core cycles), while the default dwell is mostly search. The
correlator's code store and accumulators change in 10% of the workload's
cycles and 42% of the default dwell's, its window and result bank in about
1%, and the configuration and result registers almost never.

Local clock gates
~~~~~~~~~~~~~~~~~

Every register bank (the registers that share one load condition) of at least
four bits gets a local clock gate, ``sg13g2_slgcp_1`` behind the
``dms_clock_gate`` wrapper, with the bank's load condition as its enable and
``scan_en`` as its test enable. Four bits is the smallest bank worth a gate,
because the gate (30.8 um2) is smaller than four of the feedback
multiplexers it replaces (18.1 um2 each), and its own clock pin costs about
as much as one flip-flop's. The registers keep their names and are written
on the gated clock without the enable, so the multiplexers go.

A pipeline register that loads on every cycle today is gated by its stage's
valid bit only where nothing reads it outside the cycles that bit marks, and
the RTL says so beside it. Two coarse gates close whole datapaths while their
unit is idle: the estimator's sequencer registers outside an estimate and the
Levinson-Trench recursion outside its run. Both also open while their reset is
asserted, so that the registers behind them see clock edges during the reset.

These stay on their domain's clock:

- synchronizers, the crossing buffer's pointers and every register that a
  crossing of the sign-off configuration names, because the crossing check
  and the stop protocol rely on their exact structure,
- the registers that take the ports' data, because every input goes first to
  a flip-flop on the domain's clock (*Sizes and margins*, Ports),
- the stop control and the reset synchronizers,
- banks under four bits, and banks that load on every cycle while their unit
  works (sequencer states, counters that count every cycle),
- the SRAM wrappers' read registers.

A register on the receiving side of a crossing (a configuration register
written from the ring, say) may get a gate only where its enable contains the
synchronized qualifier of that crossing, so that the crossing's data are read
only while they are stable, as before. The crossing check times the gates'
enables as qualified endpoints of those crossings.

The RTL has 101 local gates: 16 in the correlator, one in the sorter, 44 in
the estimator with its FFT, recursion and reciprocal unit, and 40 in the
dwell control, capture, crossing buffer, AGC, sample registers and ring. The unit
chapters and the RTL name each bank and its enable.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The placer alone leaves a gate where its enable logic pulls it, on the trial
layout G1 233 um from the registers it clocks on average and 881 um at most.
After global placement each local gate is moved to the centre of its
registers and legalized with the rest, which puts it 16 um from them on
average. The tree builder then treats each gate as a sink of the domain's tree
and builds a tree of its own behind it, clusters of at most eight registers on
a ``sg13g2_buf_4``, the kit's fanout limit.

A gate and the tree behind it lie on the path of its registers. For the
largest banks (the code store and the window, about 2,000 bits on one gate)
that is the gate, four buffers of fanout 8 and a leaf, 0.8 to 1.0 ns at the
slow corner with the wires of a bank 500 um wide. Added on top of R4's core
insertion of 1.765 ns this would pass 2.7 ns. It is not added, because the
tree builder balances each gate as a sink of the domain's tree with the
latency of its own tree behind it, so the gate takes the place of levels that
an ungated bank spends on its own buffers. The budget for the gated core tree
is 2.4 ns at the slow corner, which keeps the 0.3 ns margin of the budget
above, and the routed layout is measured against it by ``make clock-report``.
The skew bound given to the tree builder falls from 0.4 to 0.3 ns, which
leaves half of the 0.6 ns budget for routing and for gated banks that spread
wider than one cluster, such as the correlator's window.

Enable timing
~~~~~~~~~~~~~

A gate's latch closes at the rising edge of the gate's own clock, which
arrives ahead of its registers' by its own delay and the tree behind it (up
to 1.0 ns at the slow corner for the largest banks). An enable launched at the
registers' edge therefore has the period less that lead, the gate's setup
(up to 0.36 ns) and the uncertainty: 8.333 - 1.0 - 0.36 - 0.25 = 6.7 ns. Every enable is a register or
a shallow function of registers (a state compare, an AND or OR of a few
control bits), a few gates deep, so none comes near that. The two coarse gates that open in
reset see the core reset tree at their enables, so their margin follows the
recovery margin of the registers (R4: +2.27 ns at the slow corner) less the
gate's lead, about 1 ns. Their enables also hold the start request and the
clear, and the one-cycle done strobes stay outside the gates, so a gate never
closes on the edge that should take a start or end a strobe. Hold at a gate is met by the same lead, since the enable's
register is clocked after the gate.

In ``shift``, ``scan_en`` holds every local gate open, so every chain shifts on
an ungated clock. In capture, ``scan_en`` is low and each gate follows its
enable, which is itself built from scan flip-flops.

Power target
~~~~~~~~~~~~

The sign-off's workload power (``power_mw``) must stay within 60 mW, a goal
of the project's configuration. The workload keeps R4's settings (whole run,
typical corner, no window), so the figures compare. The default dwell's power
is recorded before and after by the project's own script with the same method,
without a goal.

Constraints
-----------

Each mode has its own constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``, arranged by clock and interface. The port delays
count from the mean clock arrival at the port registers, which the sign-off
supplies through its mean-arrival procedure. The constraints delivered with
the block are written from them by ``flow/deliver_sdc.tcl``, which puts in
their place the register clock pin nearest that mean at both corners, so
the delivered files stand alone.

The functional constraints also time the 130 MHz speed grade of the core
clock (7.692 ns) when ``CORE_PERIOD`` gives that period. The sample clock,
the ring clock and scan shift keep their periods, and the core clock's setup
uncertainty stays 0.25 ns, since 3% of 7.692 ns (0.231 ns) is below the
specification's floor. The dwell budgets stay 3.3 ns in and 3.8 ns out, and
the crossing bounds set to the core period follow it, so a Gray pointer or
held word still settles within one core cycle. The layout is built and
repaired at the grade's period, and the routed ECO keeps 3% of the period and
20% of each capacitance limit in hand for the metal fill. The sign-off at
120 MHz reads the constraints at 8.333 ns, and the grade is signed off by its
own configuration on the same layout, so a miss at the grade leaves the
120 MHz verdict as it is.

Every timing exception carries its reason as a comment in the SDC. The table
below gives each one with the number of endpoints that it covers on the routed
design of run R3 (slow corner, with the sign-off's extracted wires). An
endpoint is covered when, with all exceptions of the mode taken out, the timer
finds a checked path to it that matches the exception's ``-from``, ``-to`` and
``-through``, on the side that the exception changes: setup for a maximum
delay, hold for a false path with ``-hold`` and both for a plain false path.
``flow/exceptions.tcl`` counts them in one timing session for each mode and
fails if a false path to a scan data pin (SCD) covers a flop whose scan enable
is not held at 0 by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 8 34 42 16

   * - Mode
     - Exception
     - Reason
     - Endpoints
   * - func
     - false path to every SCD pin
     - ``scan_en`` is held at 0, so no flop captures its scan input. The scan
       paths are timed in ``shift``
     - 13,996
   * - func
     - maximum delay of one core period from ``rst_n``, and no hold check
     - the asynchronous chip reset reaches only the ten flops of the five
       reset synchronizers
     - 10 and 10
   * - func
     - maximum delay of one core period from the write pointer, the gain hold
       acknowledge and the held gain to ``core_clk``, and no hold check
     - synchronized crossing or held data qualified by one
     - 15 and 15
   * - func
     - the same from the read pointer, the read side release and the gain
       hold request to ``smp_clk``
     - synchronized crossing
     - 11 and 11
   * - func
     - the same from the ring's write toggles, held address and data, stop
       request and soft reset to ``core_clk``
     - synchronized crossing or held data
     - 303 and 303
   * - func
     - the same from the core's toggles, snapshots, dwell results, sorter
       entries and gate state to ``ring_clk``
     - synchronized crossing or held data
     - 591 and 591
   * - func
     - maximum delay of one sample period from the ring's write toggles, held
       address and data, stop request and soft reset to ``smp_clk``, and no
       hold check
     - synchronized crossing or held data
     - 25 and 25
   * - func
     - the same from the sample side's toggles, snapshots and gate state to
       ``ring_clk``
     - synchronized crossing or held data
     - 100 and 100
   * - shift
     - the six crossings of ``func`` from the same registers, bounded by the
       40 ns shift period, with no hold check
     - the tester runs the three clocks from separate trees
     - 15, 11, 301, 591, 23 and 100, each twice

On R3, 34,924 endpoints are timed in each mode. The scan data false path is
most of what the exceptions cover (13,996 of 18,188, counting an endpoint once
for each exception that covers it). Counted that way over both modes, the
constraints before the change below covered 43,296, close to the 43,306
excepted endpoints of the sign-off run on R3. We hold the false path to the
scan data pins true on the placed design with the floorplan check, which
traces every scan enable to ``scan_en``, and on the routed design with the
exceptions script, where all 13,996 scan enables are held at 0.

The crossing bounds first named whole clocks (``-from [get_clocks ...]``).
The input delays of ``rst_n`` name ``core_clk`` in ``func`` and all three
clocks in ``shift``, so the bounds also covered the chip reset into the other
domains, which no crossing reason names. In ``shift`` that was most of every
bound: each reset pin of a domain was reached by ``rst_n`` under the other
two clocks. The bounds now start only at the registers that launch each
crossing, the same registers that the sign-off's crossing list names. In
``func`` the chip reset keeps its own bound, which took precedence before
too, so no path changed its constraint. In ``shift`` the chip reset under a
foreign clock is now timed as an ordinary path, since the three shift clocks
share one period. Its worst recovery and removal slacks on R3 are 21.95 ns
and 7.91 ns, and the worst setup and hold slacks of both modes at both corners
are unchanged.

=====  =====================================  ==========  ==========
Mode   Endpoints covered on R3                 Before      After
=====  =====================================  ==========  ==========
func   counted once for each exception        16,118      16,106
func   by any exception                       15,047      15,047
shift  counted once for each exception        27,178      2,082
shift  by any exception                       7,315       1,041
=====  =====================================  ==========  ==========

Sizes and margins
-----------------

Outline
~~~~~~~

The outline follows from 53% starting utilization, counting the cells after
scan insertion and the macros over the area of the L:

.. code-block:: text

   W x H - 480 x 520  >=  (cell area + macro area) / 0.53

The first estimate of the cell area is about 590,000 um2 after scan, and the
first synthesis replaces it. With the 785,874 um2 of macros the L needs at least
2,595,989 um2. The example outline of 2,110 x 1,350 um has 2,848,500 um2 less
the notch's 249,600 um2, which is 2,598,900 um2 and gives 52.9%.

The width has a floor of its own. The north arm must hold ``u_resp`` and
``u_spec`` side by side with one 40 um halo between them and another against
the notch, which is 702.83 + 40 + 784.48 + 40 = 1,567.31 um. So the width
cannot go below 2,047.31 um whatever the cell count, and at 2,110 um the arm
has 62.69 um to spare. Along the south edge ``u_recip``, a halo and ``u_codes``
take 1,608.96 um and leave, after the halo east of ``u_codes``, 461 um for the
southeast logic and the south pins. If the first synthesis gives less cell
area than planned, the height is reduced rather than the width.

The first synthesis gave far more cells than planned (run S2: 74,675 cells,
1,565,600 um2 after the scan swap, with the ties of flops that have no reset).
With the macros that is 2,351,475 um2, so the L needed about 4,437,000 um2 at
53%. Releases 1.0 and 1.1 were built in a 2,720 x 1,720 um box on that count.

The local clock gates of release 1.1 removed the feedback multiplexers of the
gated banks, and the same L then started at 48.0% (run R5). Release 1.2 sizes
the outline again from the gated netlist. At the floorplan its cells and
macros hold 2,125,812 um2, so the L needs 4,010,966 um2 and the box
4,260,566 um2. The floorplan bounds the aspect:

* The west stack holds six SRAM rows, a 3.78 um gap between the two that
  stand back to back, and four bands between them. The macro script stops
  when a band is under 120 um (two 40 um halos and 40 um of rows for the read
  capture flops), which needs a core 1,281 um high and a box of 1,304 um.
* The north arm holds ``u_resp``, a 60 um channel, ``u_spec`` and a 40 um
  halo west of the notch, so the box is at least 2,087 um wide.
* Along the south edge ``u_recip``, the channel, ``u_codes`` and a halo end
  1,679 um from the west edge, and the south pins take 307 um east of them.

Three boxes of equal area went through the flow (runs O1 to O3 in the run
records). Keeping the width and taking the height out of the west stack's
bands, which were the emptiest part of R5, gave the least routing overflow
and the smallest skew, with the north arm, the south edge and the
surroundings of the notch unchanged. The outline of release 1.2 is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outline
     - Value
   * - bounding box
     - 2,720 x 1,566 um (4,259,520 um2), origin at the southwest corner
   * - notch
     - 480 x 520 um, from (2,240, 1,046) to (2,720, 1,566)
   * - area of the L
     - 4,009,920 um2
   * - core
     - 20 sites (9.6 um) and 3 rows (11.34 um) in from every edge, the
       notch's included, on the site and row grid
   * - bands of the west stack
     - 179.4 um, and 215.3 um where pins face each other
   * - starting utilization
     - 52.9% at the floorplan of R9 (the floorplan check), 53.1% in R6

The die is the polygon 0 0, 2720 0, 2720 1046, 2240 1046, 2240 1566, 0 1566
(um). The layout settings hold only the box's width and height and the
notch's size, and derive the die and core polygons from them. The
specification's limits hold the 1.0 box as a goal (die area at most
4,678,400 um2), which 1.2 still meets, and our own configuration adds the 1.2
box (at most 4,259,520 um2). The floorplan check holds the notch and the
utilization.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 489172c, the last commit that changed ``rtl/``,
together with the outline above. The routed runs R1 to R4 and their whole
sign-off runs called for no change to the RTL. From here
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and coverage is part of every CI run.

For release 1.1 the freeze was lifted for the local clock gates alone, for
the reason of the R4 power report (*Power*). Function, ports, cycle counts
and register names stay as in 1.0. The starting utilization over the L fell
to 48.0% at R5's floorplan, because the gates removed cells and no logic may
be added to fill it.

Release 1.2 resizes the outline for the gated netlist (*Outline* above). Its
one RTL change adds the reset to the enables of five gates of configuration
registers (``SEARCH_LEN``, ``SUBFRAME_LEN``, ``CAP_OFFSET``, the estimator
limits and ``AGC_BLOCK``). Their registers have a non-zero reset value and an
asynchronous reset, but a reset that is held low from time zero has no
falling edge in a two-state simulator, so the sign-off's RTL runs started
them at zero. Function, ports and cycle counts are unchanged.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the clock-to-output time of the macros, at light load, is
6.4 to 6.6 ns for the 512x64, 5.2 ns for the 64x64 and the other single-port
macros, and 5.3 ns for the two-port macros. Their output pins allow 64 fF. A
read is captured in the next cycle by the wrapper's register, which is a scan
flop (``sg13g2_sdfrbpq_1``). Its setup time at the slow corner is 0.32 ns for
a rising and 0.34 ns for a falling input at the fastest slews in the kit's
table, and more at slower ones, so we budget 0.34 ns. The budget for one cycle
at 120 MHz and at the 130 MHz grade is as follows.

=====================  ===========  ============  ============  ============
Macro                  Clock to     With 5%       Left at       Left at
                       output (ns)  derate (ns)   8.333 ns      7.692 ns
=====================  ===========  ============  ============  ============
1P 512x64              6.6          6.93          0.81          0.17
2P 256x32              5.3          5.57          2.17          1.53
1P 64x64, 256x64,      5.2          5.46          2.28          1.64
256x32
=====================  ===========  ============  ============  ============

What is left is the period less the derated clock-to-output, the 0.25 ns
setup uncertainty and the 0.34 ns setup, and it must cover the wire and the
derate on the unshared part of the clock path. At 7.407 ns (135 MHz) nothing
is left for the 512x64, so its read sets the grade and is a path class of its
own in the timing tables. Every read data bus is captured within about 100 um
of its macro with no logic in between, and address, data and enables come
straight from flip-flops. The same rule holds for all nine macros to keep one
wrapper design. Tapping a macro clock up to 0.3 ns early buys time on the read
side and costs the same on the macro's input side, where a full cycle less the
macro's setup is available, and it stays inside the 0.6 ns skew budget.

The table rests on the datasheet values. On R6 at 7.692 ns with the router's
floating fill, the worst 512x64 read (``u_est.u_spec`` to its ``rdata[63]``)
had 6.79 ns of derated clock-to-output at its 12 fF load, 0.32 ns of setup,
0.07 ns of common clock path credit and its macro clock 0.02 ns late, and met
with 0.39 ns. No macro clock has been tapped early.

Sample rate
~~~~~~~~~~~

Samples arrive at twice the chip rate, 2.56 Msps, one every 12 cycles of
``smp_clk``. At 120 MHz that gives 46.875 core cycles a sample. The
correlator works through the 256 pairs of code and eight-chip segment of each
sample with ``LANES`` pairs a cycle, which takes ceil(256 / ``LANES``) cycles.

=========  ================  =============  =========
``LANES``  Cycles a sample   Spare cycles   Load
=========  ================  =============  =========
6          43                3.875          91.7%
7          37                9.875          78.9%
8          32                14.875         68.3%
9          29                17.875         61.9%
10         26                20.875         55.5%
11         24                22.875         51.2%
12         22                24.875         46.9%
=========  ================  =============  =========

Every accepted value of ``LANES`` keeps real time. The two insertion units of the sorter
each take one of a sample's 32 magnitudes a cycle, 16 cycles a sample, which is
within the 22 cycles of the fastest correlator. At six lanes the backlog left
by a flush of a full buffer (about six samples) is worked off within about 70
samples.

Ports
~~~~~

Port delays count from the mean clock arrival at the port registers, so the
insertion delay does not come out of them. Every input goes first to a
flip-flop and every output comes from one. What is left inside the block, after
the outside delay and the setup uncertainty, is given below.

=============================  =========  ================  ===================
Ports                          Period     Outside delay     Left inside
=============================  =========  ================  ===================
``fe_*`` in                    32.552 ns  13.0 ns max       18.575 ns
``fe_*`` in, hold              32.552 ns  1.0 ns min        0.95 ns for the
                                                            flop's hold time
``ctl_in_*`` in                50 ns      25 ns             23.5 ns
``ctl_out_*`` out              50 ns      25 ns             23.5 ns
``dwell_start``, ``_abort``    8.333 ns   3.3 ns            4.783 ns
``dwell_busy``, ``_done``,     8.333 ns   3.8 ns            4.283 ns
``_cells``, ``_error``
=============================  =========  ================  ===================

The tightest is the dwell status at 4.283 ns for clock-to-output, the output
buffer and the wire, which is why the dwell port flops sit at the south edge
next to their pins. The ring and dwell inputs have a minimum outside delay of
0 ns, so their paths need the flop's hold time plus the 0.05 ns hold
uncertainty, which the input buffer and wire normally give.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay from the clock port to the sinks must stay within 2.7 ns
in the core and sample domains, with the root gate included, and the skew
within 0.6 ns in every domain. The core is the hard case, because its clock
enters at the south edge and its sinks spread over most of the L. The
budget below is an estimate from the slow Liberty of the kit, which the first
clock tree replaces.

===============================================  ============
Part                                             Estimate
===============================================  ============
port to ``u_core_gate``, and the gate            0.4 ns
trunk to the middle of the core logic            1.0 ns
balanced tree, five buffer levels                1.0 ns
margin                                           0.3 ns
===============================================  ============

A buffer level takes about 0.2 ns at the slow corner with eight loads. Eight
is the kit's fanout limit at sign-off, on clock nets too, so five levels reach
up to 32,768 sinks, enough for the core domain at any ``LANES``. The trunk is
kept on the upper metals. The sample domain sits next to its pin and needs
far less.

The routed design of run R4 measures as follows (``make clock-report``,
wires extracted once and their capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one as in the sign-off, nominal delays, macro clock pins
counted as sinks). Six of the core domain's macro clocks arrive 0.30 to
0.34 ns before the mean register arrival at the slow corner, so their read
paths get about the early clock planned above. The clocks of ``u_mid``, the
core ports of ``u_resp`` and ``u_xbuf`` arrive 0.03 to 0.10 ns early, and
every domain's skew stays inside 0.6 ns.

==========  ======  ===============  ===============  ==========
Domain      Corner  Insertion (ns)   Skew (ns)        Sinks
==========  ======  ===============  ===============  ==========
core_clk    slow    1.318 - 1.765    0.447            12,444
core_clk    fast    0.600 - 0.817    0.217            12,444
smp_clk     slow    0.822 - 1.114    0.293            400
smp_clk     fast    0.352 - 0.482    0.130            400
ring_clk    slow    0.875 - 1.209    0.334            1,163
ring_clk    fast    0.365 - 0.516    0.151            1,163
==========  ======  ===============  ===============  ==========

With the local clock gates (run R5) each gate adds its own delay ahead of the
tree behind it, and the same report gives:

==========  ======  ===============  ===============  ==========
Domain      Corner  Insertion (ns)   Skew (ns)        Sinks
==========  ======  ===============  ===============  ==========
core_clk    slow    1.815 - 2.234    0.419            12,444
core_clk    fast    0.798 - 0.976    0.178            12,444
smp_clk     slow    1.078 - 1.309    0.230            400
smp_clk     fast    0.451 - 0.580    0.128            400
ring_clk    slow    1.065 - 1.298    0.233            1,163
ring_clk    fast    0.457 - 0.574    0.117            1,163
==========  ======  ===============  ===============  ==========

Static IR drop
~~~~~~~~~~~~~~

The static drop is held to 3% of the 1.2 V supply for each rail, 36 mV on
VDD and 36 mV on VSS. The block is flat at one level, so it takes the whole
limit. The activity for the analysis comes from the testbench's workload run.

Estimator cycles
~~~~~~~~~~~~~~~~

The estimate of a dwell with eight cells and four passes must finish within
56,000 core cycles. The *Channel estimator* chapter counts its steps with every
single-port access.
