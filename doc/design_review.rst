Design review
=============

The plan was reviewed twice, each time by working concrete cases through it.
Findings R1 to R8 come from the first review and S1 to S6 from the second,
which worked on the plan as amended after the first. P1 to P5 come from the
review of the plan's Power section for release 1.1, the local clock gates. Q1
to Q6 are faults found on the way to release 1.2, by the coverage analysis,
the unit benches in Verilator, the trial sign-off of the new outline and the
hand-off records, not by a review. T1 to T7 are faults found on the way to
release 1.3, the 130 MHz grade, by its timing table, its bench runs and the
unit benches' random starts. U1 to U7 are faults found on the way to release
1.4, power-up from random register state, by the four-state checks of the
registers without reset, the power-up bench, a reading of the RTL against the
interface specification and a reading of the work's own plan. The ECO of U1
changes which flops a reset reaches, not the reset or clock structure, so it
was not sent to a separate review. V1 to V4 are faults found after release 1.4, by a run
with a core stop after the search, by a simulation of the dwell sequencer
with the soft reset's arrival skewed between its flops, and by the check of
reads across a logic reset that followed. Their fixes add no clock, reset or
synchronizer: the dwell port takes one more input from the stop gate, and
the AGC keeps its held gain in a register of its own, so they were not sent
to a separate review. Each row gives the failing case, what was
changed and the test or run that covers it. Test names are the testbench's
runs, selected with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 33 16

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The estimator step took the first 16 taps of IFFT(E / M_c). That equals
       the Gauss-Seidel step only for a code with a flat spectrum. With eight
       cells of binary codes the passes diverged even without noise.
     - serious
     - Block Gauss-Seidel on the normal equations, with G_c^-1 from the
       Levinson-Trench recursion once a dwell, held in ``u_recip``, and a
       second multiply-accumulate lane. The cycle table was counted again.
     - the reference model's convergence tests with four and eight cells,
       the estimator's unit bench on eight cells, ``workload`` with its
       estimator cycle figure. The eight-cell test shows the fit error falling
       with every pass and below 0.10 after four; the taps themselves are
       not yet close to the least-squares taps after four passes, because
       eight 16-tap cells make a square 128 by 128 system
   * - R2
     - With one shared segment a sample took ceil(32 / ``LANES``) x 8 cycles,
       48 at six lanes against 46.875, so the buffer overflowed after about
       10,900 samples of a 12,800-lag search. Above eight lanes one insertion
       unit held a sample to 32 cycles.
     - serious
     - Pairs of code and segment in segment order with current and next
       segment registers, so ceil(256 / ``LANES``) cycles a sample. A result
       bank drained by two insertion units.
     - ``backlog``
   * - R3
     - The capture point L + 11,744 could lie inside the search (L = 500 gives
       sample 12,244), so the midamble samples were gone before L was known.
     - serious
     - Capture at the first sample after the search whose index equals
       L + CAP_OFFSET modulo SUBFRAME_LEN.
     - ``capture_lags``
   * - R4
     - A reset of one domain alone created transfers. A core reset dropped a
       toggle that the ring then saw change, and a sample reset moved the
       write pointer by four Gray bits at once.
     - serious
     - The ring clears its own side of every crossing with a domain in the
       cycle it asserts that domain's reset, and refuses writes to it until the
       release returns. The crossing buffer part was replaced by S3.
     - ``soft_resets``
   * - R5
     - A core stopped after a dwell left a full buffer of the old carrier's
       samples for the next search, and a write side that waited for room
       missed the 8-cycle accept bound.
     - serious
     - Every dwell flushes the buffer once the AGC hold is acknowledged
       (stepping as in S1), a full buffer refuses and counts a word, and the
       AGC takes every valid sample.
     - ``long_stop``
   * - R6
     - A soft reset of a stopped domain also reset its gate's enable
       synchronizer, which either never restarted or restarted by itself.
     - serious
     - The stop control has its own reset synchronizer on the ungated clock,
       asserted only by ``rst_n`` and released with the gate open.
     - ``soft_resets``, power-on in every run
   * - R7
     - The example outline of 2,050 x 1,350 um less the notch is 2,517,900 um2
       and gave 54.6% with 590,000 um2 of cells and 785,874 um2 of macros.
     - moderate
     - Example changed to 2,110 x 1,350 um (52.9%), and the outline is sized
       again from the first synthesis.
     - the floorplan check in CI
   * - R8
     - The locked ceiling of 62,000 cells lets the size check pass up to about
       93,000 synthesized cells against about 31,000 required.
     - moderate
     - None. The ceiling only guards against gross errors, because settings
       alone move the count by half and the lock cannot be corrected later.
       ``LANES`` is set from the first synthesis to come nearest 31,000.
     - the synthesis cell report by unit in the run records
   * - S1
     - The flush jumped the Gray read pointer by many counts. With the core
       stopped until the buffer filled, a restart, 30 words drained and a flush
       from 30 to 256, four bits changed at once, so the write side could
       sample pointer 0, see a false full and refuse a sample.
     - serious
     - The flush records the synchronized write pointer and steps the read
       pointer by one a cycle until it reaches it.
     - ``flush``
   * - S2
     - Stopping the core froze the dwell port. ``dwell_done`` could stay high
       for a whole stop, and a ``dwell_start`` during a stop was lost with no
       sign.
     - serious
     - Dwell port flops on the ungated core clock, ``dwell_busy`` high while
       stopped, restarting or in reset, and ``dwell_done`` a one-cycle pulse
       made there.
     - ``dwell_port``
   * - S3
     - A soft reset of one domain cleared the crossing buffer pointers in the
       other, running domain, which could take a stale word or change a RAM
       address inside its setup window.
     - serious
     - The pointers and their synchronizers are reset only by the chip reset,
       a domain is stopped before its soft reset, and the flush discards the
       old words.
     - ``soft_resets``
   * - S4
     - The AGC gain could change within a search or a capture with nothing
       downstream aware of it, so codes were ranked wrongly and every chip of
       the fit was off.
     - serious
     - One gain, chosen from a full block, is held from before the search to
       the end of the capture through a synchronized request and acknowledge,
       and reported in RESULT.
     - ``agc_hold``
   * - S5
     - A core-only soft reset could corrupt ``u_codes`` (address flops cleared
       inside the macro's window) and cleared the SYNC-DL code store, which
       gave plausible but wrong results.
     - serious
     - The soft reset closes the root gate first and asserts only after the
       stop is acknowledged. Both code stores and the configuration survive
       it.
     - ``soft_resets``
   * - S6
     - The host never released a response bank, so a later dwell could switch
       or overwrite the bank during a read.
     - serious
     - A RELEASE register returned to the core by a synchronized toggle. The
       ring keeps its read bank until then, and the estimator waits with
       ``dwell_busy`` high if neither bank is free.
     - ``ring_protocol``
   * - P1
     - The plan added only the gate's 0.25 ns to R4's core insertion of
       1.765 ns. A gate is a sink of the domain's tree with its own tree
       behind it: for the code store (2,048 bits on one gate) the gate, four
       buffer levels and a leaf take 0.8 to 1.0 ns at the slow corner, which
       on top of 1.765 ns passes the 2.7 ns budget.
     - serious
     - The tree builder balances each gate with the latency of its own tree,
       so the gated tree replaces levels instead of adding them. The plan
       budgets the gated core tree at 2.4 ns and the routed layout is
       measured against it. R5 measures 2.234 ns at slow.
     - ``make clock-report`` on R5, sign-off clocks
   * - P2
     - The coarse gates were defined only as closed outside an estimate. With
       the state alone as enable, a one-cycle start arriving while the gate is
       closed is lost, and a done strobe set on the edge back to idle is never
       cleared.
     - moderate
     - The estimator's enable is its state, the start request and the reset,
       the recursion's its state, the take of a new row and the clear. The
       done strobes and the bank handling stay outside the gates.
     - ``workload`` (dwells back to back), ``abort``, ``soft_resets``, the
       estimator's unit bench
   * - P3
     - The exclusion of crossings named only the launching registers, so a
       register on the receiving side could get a gate whose enable moves the
       crossing's qualifier from the data multiplexer to the gate's latch.
     - minor
     - A receiving register may be gated only where its enable contains the
       crossing's synchronized qualifier, so the data are read only while
       stable, as before. The crossing check times those enables as
       qualified endpoints.
     - sign-off crossings
   * - P4
     - ``fe_valid`` went from the port straight to a gate's enable in the AGC,
       against the rule that every input goes first to a flip-flop.
     - minor
     - The AGC's input registers stay on the sample clock, and the plan
       lists port registers among the banks that get no gate.
     - sign-off slack (port budgets), ``agc_hold``
   * - P5
     - The crossing buffer's high-water mark was kept ungated as too deep for
       an enable, but its Gray decode and compare take about 2.5 ns against
       6.7 ns.
     - minor
     - The mark gets its own gate.
     - ``backlog``, the crossing buffer's unit bench
   * - Q1
     - Five local gates of configuration registers with non-zero reset
       values (``SEARCH_LEN``, ``SUBFRAME_LEN``, ``CAP_OFFSET``, the
       estimator limits, ``AGC_BLOCK``) had no reset term. A reset held low
       from time zero has no falling edge in a two-state simulator, so the
       sign-off's runs of the bench started them at zero, and the first
       dwells of ``dwell_port`` searched with ``SEARCH_LEN`` 0.
     - moderate
     - The gates also open while the control reset is asserted, as the
       estimator's already did. Silicon was not affected, since the reset is
       asynchronous.
     - ``tb_ring`` and ``dms_dwell_tb`` read the reset values in Verilator
       and fail on the RTL before the fix; run record *Branch coverage after
       the local clock gates*
   * - Q2
     - The estimator's unit bench drove its inputs with nonblocking
       assignments in an initial block, which Verilator runs as blocking, so
       ``est_start`` was gone before the estimate gate opened and no case
       finished there. ``tb_ring`` and ``tb_xbuf`` failed in Verilator for
       a race between bench processes and a bound one word too tight.
     - minor
     - The benches drive at the falling edge, count edges without a race and
       take the flush's nine words into the bound. No RTL race was found.
     - ``make unit-verilator`` in CI; run record *Unit benches in Verilator*
   * - Q3
     - The dwell unit bench's case with both banks held waited for the
       previous dwell's ``CAP_DONE``, so the dwell never waited for a bank.
     - minor
     - The wait starts a cycle later, and the dwell waits 2,002 cycles.
     - ``dms_dwell_tb``
   * - Q4
     - The metal fill skipped every free polygon too small for its first
       shape, among them the strips between the Metal1 rails of the SRAM
       halos. On the new outline the Metal1 window at the notch's corner held
       24.88% and failed M1Fil.h.
     - moderate
     - Polygons that a pass leaves untouched go on to the next pass. The
       window holds 27.03%.
     - sign-off drc with the density rules (R6)
   * - Q5
     - The fill was drawn into the GDS after extraction, so no timing had
       seen it, and the sign-off's extraction passes over fill even in the
       DEF.
     - moderate
     - ``make fill-timing``, run by ``make signoff``, times the layout with
       the fill as grounded metal (bound) and as floating metal (the
       router's estimate). One FFT output net goes 2% over its capacitance
       limit on the lower estimate, which stays open.
     - run record *Metal fill in extraction and timing (R5 and R6)*
   * - Q6
     - runs/signoff.csv of release 1.1 was written by the trial build's
       figure run, not by the clean-checkout run that the README quotes.
     - minor
     - The release's clean-checkout ``make signoff`` writes it with
       ``--record``.
     - sign-off record check
   * - T1
     - The SRAM read budget took the capture flop's setup as 0.2 ns. The
       capture flop is a scan flop, whose setup at the slow corner is 0.32 to
       0.34 ns at the fastest slews, so at 7.692 ns the 512x64 read keeps
       0.17 ns for wire and clock, not 0.3 ns, and at 7.407 ns nothing.
     - moderate
     - The Plan's budget (*SRAM read path*) uses 0.34 ns, and the 512x64
       read is a path class of its own. It meets with 0.48 ns with floating
       fill on R7, with its clock on the tree.
     - ``make grade-paths``; run record *Paths at the 130 MHz grade*
   * - T2
     - The locked stop_restart run bounds its length at 50,000 core cycles,
       but its waits are in ns and ring cycles. At 7.692 ns it takes 51,904
       core cycles and fails the bench on that bound alone.
     - minor
     - A listed miss at the grade, which must fail on that mismatch alone.
       The grade's stop and restart figures come from the record at
       7.692 ns, whose monitors count 125 core and 102 sample events with the
       same worst cycles as at 8.333 ns.
     - ``make sim-grade``; ``make stop-record STOP_PERIOD=7.692
       STOP_LENGTH_MISS=1``
   * - T3
     - A grade timed in the main configuration would turn every miss at
       7.692 ns into a failure of the 120 MHz block.
     - moderate
     - The grade has its own configuration, which includes the main one, its
       own output folder and make target. Its period reaches the functional
       mode by a variable, and its own goal fails the grade if the period is
       not 7.692 ns. ``make signoff`` reads the constraints at 8.333 ns.
     - ``make signoff`` and ``make signoff-grade`` (R7)
   * - T4
     - The clock report read the layout without fill, which R5 and R6 showed
       to add 0.1 to 0.2 ns of core insertion.
     - minor
     - ``make clock-report-fill`` holds the 2.7 ns insertion and 0.6 ns skew
       on the floating and grounded fill extractions as well.
     - ``make clock-report-fill`` in ``make signoff``
   * - T5
     - The unit benches asserted their reset from time zero, so in a
       random-start two-state run no reset synchronizer saw an edge and the
       domains behind them never left their start values (``tb_ring`` failed
       7 of 8 seeds, ``dms_dwell_tb`` 8 of 8).
     - minor
     - Each bench holds its reset released for two edges of every clock, then
       asserts it, and checks from the first release.
     - ``make unit-seeds`` in CI, seeds 1 to 4
   * - T6
     - R6 was repaired for 8.333 ns, so the correlator's segment, which had
       0.9 ns to spare there, was never sized, and the routed ECO kept no
       margin for the fill: at 7.692 ns it failed with fill (-0.037 ns), and
       two FFT output nets broke their capacitance limit with fill.
     - moderate
     - The layout is built for 7.692 ns, and the routed ECO keeps 3% of the
       period and 20% of each capacitance limit in hand for the fill.
     - ``make fill-timing FILL_CORE_PERIOD=7.692`` in ``make signoff-grade``
   * - T7
     - ``dms_dwell_tb`` left the estimator's pruned input open, and its
       check passes on an unknown value, so the four-state run never showed
       it.
     - minor
     - The bench drives the input. The check still passes on an unknown
       value, and the other benches were not searched for the same pattern.
     - ``dms_dwell_tb`` in ``make unit-seeds``
   * - U1
     - The first sorter unit's code, lag and magnitude had no reset, and the
       ring's ENTRY copy takes all eight entries, valid or not. After
       ``rst_n`` a dwell that ends before its search (abort, dwell_port,
       soft_resets and flush all have one) left the fields' power-up values
       readable in ENTRY_i_A and ENTRY_i_B.
     - moderate
     - The 344 field flops are reset with the valid bits, by the ECO in
       release 1.4 and in the RTL since release 1.5. An invalid entry reads
       0 until a search fills it.
     - ``make noreset-check`` (``a_ring_invalid_entry``) and ``make
       powerup`` (entry_after_reset), which failed on the 1.3 RTL
   * - U2
     - The plan for release 1.4 took the 1.3 failure of agc_hold from random
       starts as a possible defect. In a two-state simulation a reset
       synchronizer whose flops start at 0 holds its domain's reset low from
       time zero, so no ``negedge`` process runs, and a register behind a
       gate whose enable has no reset term keeps its start value. Silicon
       clears it by the level of its asynchronous reset.
     - moderate
     - The power-up bench starts every reset synchronizer released, so each
       reset net falls when ``rst_n`` falls, and only then compares. No RTL
       was changed for this case.
     - ``make powerup``; run record *Power-up from random state*
   * - U3
     - The twelve runs of the locked bench as the power-up scenarios reset
       every domain together from zeros and never a domain alone from random
       state, with the domain running or stopped, nor access the domain in the
       first cycle after its reset.
     - moderate
     - The power-up bench adds runs of each soft reset alone, running and
       stopped, in mid-traffic, with an access in the first cycle after the
       release, ``rst_n`` pulsed with a domain stopped, and ENTRY read after
       dwells that end before their search. They check the release counts
       that the locked bench leaves out.
     - ``make powerup`` (core_resets, smp_resets, chip_reset_stopped,
       entry_after_reset)
   * - U4
     - Requirement 2 was judged on the bench's figures, which are the
       shortest case, since no run models a synchronizer that resolves late.
       With one edge for each synchronizer on the path, a sample restart with
       a soft reset release reaches 8 edges against the limit of 8.
     - minor
     - *Interface*, Stop and restart figures gives every event with its
       synchronizers and the worst case. The logic reset synchronizer's input
       settles three edges before its first gated edge, so the worst case
       is 7 in fact.
     - stop and restart records; *Interface*
   * - U5
     - A core soft reset during a SYNC_CODE write (STATE bit 4 set) can
       leave the code word partly written. The store writes the word's bytes
       over one rotation, whose state is on the control reset, and the soft
       reset clears the write request, so the rotation ends after the restart
       without the remaining bytes. The interface said that a dropped write
       is performed either in full or not at all.
     - minor
     - Found by reading the RTL. The interface now says that a SYNC_CODE
       write dropped by a core soft reset may be partly done, and the host
       avoids it by waiting for STATE bit 4 to clear, as it already must to
       know whether the write was done.
     - ``make powerup``, run sync_code_reset: the word holds the new bytes
       up to the cut and the old ones after it, for cuts after one, two and
       three bytes, and a word written in full survives a core reset

   * - U6
     - ``make signoff`` ran the two whole sign-offs side by side. When both
       reached their design rule checks together, the memory in use reached
       the machine's 48 GB and the kernel killed the ECO's sign-off, also
       with no other run on the machine.
     - minor
     - Each sign-off takes a lock, so one runs at a time and the other
       side's own checks go on meanwhile.
     - clean-checkout ``make signoff`` of release 1.4
   * - U7
     - The ECO's reset of the entry magnitudes survives the sign-off's
       mutants, since the locked bench runs from zeros, where the register
       reads 0 anyway.
     - minor
     - None in the design. The power-up bench catches that mutant.
     - ``make powerup-mutant`` (entry_after_reset on a copy of the RTL
       with that reset removed, seeds 1 to 8), in ``make own-checks``
   * - V1
     - A core stop of 300 sample periods after the search, during the wait
       for the capture or the capture itself, filled the crossing buffer, and
       45 samples inside the capture were refused. The dwell ended with
       RESULT overflow and error clear and ``dwell_error`` low, since the
       sequencer took the high-water mark only at the end of the search.
     - major
     - The sequencer takes the high-water mark again when the capture ends.
     - ``dms_dwell_tb`` (stops before and in the capture); ``make powerup``,
       run capture_overflow
   * - V2
     - A dwell whose search saw the buffer full ended with ``dwell_error``
       high but ``dwell_cells`` not 0, ran its estimate and handed over a
       response bank. The locked bench's dwell port monitor wants 0 cells
       with an error and one bank for each dwell that ends with cells. No
       locked run fills the buffer.
     - moderate
     - A dwell with the overflow bit set ends in error without an estimate,
       with 0 cells and no bank, as an aborted one does (*Interface*, Dwell
       port).
     - ``dms_dwell_tb`` (stop in the search); ``make powerup``, run
       capture_overflow, under the locked monitor
   * - V3
     - The dwell port, on the ungated ``core_clk``, read the sequencer's done
       toggle, fresh flag and outcome, which the core logic reset clears at a
       time unrelated to that clock. With the reset reaching the done toggle
       0.4 ns before the fresh flag and a clock edge between, ``dwell_done``
       pulsed while the core was in reset, and the cut dwell's pulse after
       the restart was lost.
     - major
     - The port reads those flops only while the root gate's enable is high
       or was high one edge before (*Clocks, stops and resets*, Reads across
       a logic reset).
     - ``dms_dwell_tb`` (reset arrival skewed, edge swept across the window);
       ``make reset-mask``
   * - V4
     - The sequencer, on the gated core clock, loaded the AGC's gain, which
       a sample soft reset clears while the core clock runs. Only the order
       of the hold acknowledge and the ring's reset kept them apart.
     - minor
     - The AGC keeps a copy of the frozen gain on the sample domain's control
       reset, taken as the acknowledge rises, and the core reads the copy.
       A core stopped in HOLD after it has seen the acknowledge, and
       restarted after a sample soft reset, reports the gain of that
       acknowledge, not the gain that the AGC holds after the reset.
     - ``make reset-mask``, which failed on that read alone after V3
