Interface
=========

Moers-DMS is reached through four interfaces: the sample bus from the front
end, the control ring, the dwell port and the clock, reset and test pins. The
ring carries every register access, and the dwell port starts and ends a dwell.
This chapter gives what can be seen at these ports, so that a testbench can be
written from it alone. The clock domains, stops and resets behind the ports
are described in the *Clocks, stops and resets* chapter.

Ports
-----

Every input is sampled by a flip-flop on its own clock, and every output comes
straight from a flip-flop.

=================  ===  =====  ==========  ===============================================
Port               Dir  Width  Clock       Meaning
=================  ===  =====  ==========  ===============================================
``core_clk``       in   1                  core clock, 120 MHz
``smp_clk``        in   1                  sample clock from the front end, 30.72 MHz
``ring_clk``       in   1                  ring clock, 20 MHz
``rst_n``          in   1      async       chip reset, active low
``scan_mode``      in   1      static      test mode: stop gates open, resets from ``rst_n``
``scan_en``        in   1                  scan shift enable
``scan_in``        in   10                 chain inputs, 0 to 7 core, 8 sample, 9 ring
``scan_out``       out  10                 chain outputs, low until the chains are stitched
``fe_valid``       in   1      smp_clk     sample valid
``fe_i``           in   12     smp_clk     in-phase sample, two's complement
``fe_q``           in   12     smp_clk     quadrature sample, two's complement
``ctl_in_data``    in   8      ring_clk    ring byte in
``ctl_in_frame``   in   1      ring_clk    high with the first byte of a frame
``ctl_out_data``   out  8      ring_clk    ring byte out
``ctl_out_frame``  out  1      ring_clk    high with the first byte of a frame
``dwell_start``    in   1      core_clk    start a dwell, one-cycle pulse
``dwell_abort``    in   1      core_clk    abort the running dwell, one-cycle pulse
``dwell_busy``     out  1      core_clk    a dwell runs, or the core domain is not running
``dwell_done``     out  1      core_clk    one-cycle pulse at the end of a dwell
``dwell_cells``    out  4      core_clk    cells found by the last dwell
``dwell_error``    out  1      core_clk    the last dwell was aborted or failed
=================  ===  =====  ==========  ===============================================

The three clocks are mutually asynchronous. In scan mode all three run at
25 MHz and ``scan_mode`` stays high for the whole test. ``scan_mode`` and
``scan_en`` are low in functional operation.

A sample is taken at every rising edge of ``smp_clk`` at which ``fe_valid``
is high and the sample domain runs. Samples presented while the sample domain
is stopped or in reset are neither accepted nor counted.

Control ring
------------

The ring is a byte-wide chain of nodes on ``ring_clk``. Moers-DMS is one node.
Every byte sampled on ``ctl_in_data`` and ``ctl_in_frame`` at a rising edge
n of ``ring_clk`` is driven on ``ctl_out_data`` and ``ctl_out_frame`` after
edge n + 2, changed or not, whether or not it belongs to a frame. The latency
is exactly two cycles in every case.

Frames
~~~~~~

A frame is eight bytes. ``ctl_in_frame`` is high with byte B0 and low with
the seven that follow. Frames start at least eight cycles apart. A strobe
inside a frame abandons the old frame, and its remaining effects (a write not
yet performed, the status byte) are dropped. Bytes that do not belong to a
frame pass unchanged.

====  ===============================================  ===============================================
Byte  Host sends                                       Node sends on
====  ===============================================  ===============================================
B0    hop count                                        0xFF if B0 was 0, else B0 - 1
B1    bit 7 write, bit 6 zero, bits 5:0 address 13:8   unchanged
B2    address 7:0                                      unchanged
B3    data 31:24, don't care for a read                read data 31:24 if an addressed read
B4    data 23:16                                       read data 23:16 if an addressed read
B5    data 15:8                                        read data 15:8 if an addressed read
B6    data 7:0                                         read data 7:0 if an addressed read
B7    status, sent as 0                                B7 OR the node's status if addressed
====  ===============================================  ===============================================

A frame addresses this node when its B0 arrives as 0. Only an addressed frame
is changed beyond B0. The node's status bits are:

===  =========  ===================================================================
Bit  Name       Set when
===  =========  ===================================================================
0    done       a write was performed, or accepted for the core or sample domain;
                a read returned valid data
1    refused    the request could not be taken now, and the host repeats it later
2    bad        unmapped address, bit 6 of B1 set, a write to a read-only register
                or a read of a write-only register
===  =========  ===================================================================

Exactly one status bit is set for an addressed frame. A refused or bad read
returns zero data. A write takes effect at the ring edge after B6 is sampled,
even if that edge samples a new strobe, and never if the frame is abandoned
before that edge.

For example, a read of ID by the first node on the ring goes in as
``00 00 00 00 00 00 00 00`` and comes out as ``FF 00 00 44 4D 53 01 01``.

The chip holds ``rst_n`` low for at least 300 ns. Every register that a port
or a ring read can see clears by the level of its asynchronous reset, and no
clock edge is needed while ``rst_n`` is low, so the real minimum is far
shorter. The kit gives no minimum pulse width for a flop's reset pin, however,
and 300 ns is the pulse that every simulation of the block holds.

After ``rst_n`` rises, the ring logic leaves reset within three ring cycles.
The host starts the first frame at least four cycles after ``rst_n`` rises.
While ``rst_n`` is low, ``ctl_out_data`` and ``ctl_out_frame`` are 0.

Register map
------------

Addresses are word addresses of 14 bits, and every register is 32 bits wide.
Unused bits read as 0 and are ignored on writes. The domain column tells
where a write is performed. A ring register is written in the ring edge given
above. A core or sample register is written later in its own domain (see
writes into the domains below). A read is always served by the ring, which
holds copies of the results and counters of the other domains.

=============  ===============  ======  ======  ===========================================
Address        Name             Access  Domain  Reset value, meaning
=============  ===============  ======  ======  ===========================================
0x000          ID               RO      ring    0x444D5301
0x001          CTRL             RW      ring    0, stop and reset requests
0x002          STATE            RO      ring    status of the domains and banks
0x003          SNAP             WO      ring    any write takes a counter snapshot
0x004          RELEASE          WO      ring    any write releases the read bank
0x005          RING_COUNT       RO      ring    0, writes accepted for each domain
0x010          RESULT           RO      ring    0, copy of the last dwell's result
0x011          EST_CYCLES       RO      ring    0, estimator cycles of the last dwell
0x020 + 2i     ENTRY_i_A        RO      ring    0, entry i, i = 0 to 7, strongest first
0x021 + 2i     ENTRY_i_B        RO      ring    0, magnitude of entry i
0x040          SMP_ACCEPTED     RO      ring    0, words written into the crossing buffer
0x041          SMP_REFUSED      RO      ring    0, valid samples the buffer refused
0x042          SMP_WRITES       RO      ring    0, ring writes performed in the sample domain
0x043          CORE_DELIVERED   RO      ring    0, words read from the crossing buffer
0x044          CORE_FLUSHED     RO      ring    0, words skipped by flushes
0x045          CORE_HIGH_WATER  RO      ring    0, bits 8:0, highest occupancy since a flush
0x046          CORE_WRITES      RO      ring    0, ring writes performed in the core domain
0x047          CORE_BANKS       RO      ring    0, response banks handed to the ring
0x048          CORE_SEARCHED    RO      ring    0, samples consumed by the correlator
0x100          SEARCH_LEN       WO      core    12800, bits 13:0, lags searched
0x101          SUBFRAME_LEN     WO      core    12800, bits 13:0, samples a subframe
0x102          CAP_OFFSET       WO      core    11744, bits 13:0, capture offset
0x103          EST_CTRL         WO      core    0x84, bits 2:0 passes, bits 7:4 maximum cells
0x104          PRUNE            WO      core    0, pruning threshold
0x105          DETECT           WO      core    0, bits 23:0, least magnitude of a cell
0x106          MID_K0           WO      core    0, k of code g in bits 2g+1:2g, g = 0 to 15
0x107          MID_K1           WO      core    0, k of code 16+g in bits 2g+1:2g
0x180          AGC_BLOCK        WO      smp     12800, bits 13:0, samples an AGC block
0x181          AGC_FIXED        WO      smp     0, bit 0 fixed gain, bits 5:1 gain code
0x200 - 0x23F  SYNC_CODE        WO      core    SYNC-DL code g = address 5:1
0x400 - 0x5FF  MID_CODE         WO      core    basic midamble code m = address 8:2
0x800 - 0x8FF  RESPONSE         RO      ring    response RAM, port B
=============  ===============  ======  ======  ===========================================

Every other address is unmapped. The values of write-only registers cannot be
read back, so the host keeps its own copy. What each register holds after the
chip reset and after a soft reset is given in *Values after a reset* below.

CTRL
~~~~

===  ============  ==============================================================
Bit  Name          Meaning while set
===  ============  ==============================================================
0    smp_stop      the sample domain's clock is stopped
1    core_stop     the core domain's clock is stopped
2    smp_reset     the sample domain is stopped and then held in soft reset
3    core_reset    the core domain is stopped and then held in soft reset
===  ============  ==============================================================

A domain runs when both of its bits are clear. Setting a reset bit of a
running domain first stops it. The soft reset is asserted once the ring sees
the domain stopped, and it stays asserted until the reset bit is cleared.
The domain stays stopped until both bits are clear, and its reset is released
two edges of its clock after the restart. The usual sequence is therefore
one write that sets the reset bit, a poll of STATE until the domain shows
stopped and in reset, and one write that clears the bit.

STATE
~~~~~

====  ==================  =====================================================================
Bit   Name                Meaning
====  ==================  =====================================================================
0     smp_stopped         the sample domain's stop gate is closed
1     core_stopped        the core domain's stop gate is closed
2     smp_in_reset        the sample domain's soft reset is asserted or its release is not yet
                          seen by the ring
3     core_in_reset       the same for the core domain
4     core_write_pending  a write accepted for the core domain is not yet performed
5     smp_write_pending   a write accepted for the sample domain is not yet performed
6     snapshot_pending    a snapshot is not yet copied from both domains
8     bank0_ready         response bank 0 holds a dwell's responses for the host
9     bank1_ready         response bank 1 holds a dwell's responses for the host
10    read_bank           the bank that the next RELEASE frees
====  ==================  =====================================================================

The stopped and reset bits follow the domains through two-flop synchronizers,
so they lag by up to three ring cycles. After the chip reset, bits 2 and 3
read as 1 until each domain's release has reached the ring.

RING_COUNT
~~~~~~~~~~

Bits 15:0 count the writes accepted for the core domain, and bits 31:16 those
for the sample domain. Both wrap at 16 bits and are reset only by ``rst_n``.

RESULT, EST_CYCLES and ENTRY
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers are copied from the core domain at the end of every dwell,
all in one ring cycle. The dwell's response bank, if it has one, is ready in
STATE by the time RESULT changes.

==========  =======  =====================================================
Register    Bits     Field
==========  =======  =====================================================
RESULT      7:0      dwell count, modulo 256
RESULT      11:8     cells estimated
RESULT      12       error
RESULT      13       aborted
RESULT      14       overflow, buffer full between the flush and the capture's end
RESULT      19:15    gain code of the AGC during the search
RESULT      20       bank of the last hand-over, which holds the dwell's responses if it has any
RESULT      28:21    cell slots pruned by the estimator, slot i in bit 21 + i
ENTRY_i_A   31       valid
ENTRY_i_A   28:24    SYNC-DL code g
ENTRY_i_A   13:0     lag in half chips
ENTRY_i_B   23:0     magnitude
==========  =======  =====================================================

Code stores
~~~~~~~~~~~

A SYNC_CODE word holds 32 chips of code g = address bits 5:1. Address bit 0
selects chips 0 to 31 (0) or 32 to 63 (1), and chip n is in bit n mod 32. A
chip bit of 1 stands for -1. A MID_CODE word holds 32 chips of basic midamble
code m = address bits 8:2, with four words a code, chip n of the code in bit
n mod 32 of word n / 32. The codes are loaded after the chip reset and survive
soft resets.

Responses
~~~~~~~~~

A RESPONSE address holds one tap: bit 7 is the bank, bits 6:4 the cell slot
in sorter order and bits 3:0 the tap. The word holds I in bits 31:16 and Q in
bits 15:0, both two's complement.

Writes into the core and sample domains
---------------------------------------

A write to a core or sample register is accepted at once in the ring and
performed later in its domain. The ring holds the address and data, and a
request toggle and an acknowledge toggle cross between the domains. Only one
write per domain can be pending, and STATE bits 4 and 5 show it. Writes are
performed in the order in which they were accepted, and each accepted write
is performed exactly once, unless the domain is soft reset while it is
pending (see below).

A write is refused, and not counted, if its domain is stopped, has a stop or
reset requested in CTRL, is in reset or releasing, or has a write pending. A
MID_CODE write stays pending while the estimator runs, because the code RAM
is used by the estimator.

Accepted writes are counted in RING_COUNT, and performed ones in SMP_WRITES
and CORE_WRITES of the next snapshot.

Snapshots
---------

A write to SNAP asks both domains to copy their counters. It is refused while
a snapshot is pending, or while either domain is stopped, has a stop or reset
requested, or is in reset. Each domain copies its counters in one of its
cycles and returns them to the ring, which updates its registers 0x040 to
0x042 or 0x043 to 0x048 in one ring cycle. STATE bit 6 clears when both
copies have arrived. A read of a counter while bit 6 is set returns either
the old or the new value, and the two domains' copies are taken at different
times, so the host waits for bit 6 to clear before reading the counters.

The counters are reset only by ``rst_n`` and survive soft resets. All are 32
bits and wrap. CORE_HIGH_WATER is the exception. The flush of every dwell
clears it, and it then follows the occupancy seen by the read side once the
flush has ended, so the stale words that a flush skips never count as backlog.
The flush comes after the AGC has acknowledged the dwell's gain hold, a few
sample periods after the accepted ``dwell_start``.

Response banks
--------------

The core writes each dwell's responses into one of the two banks of the
response RAM and then hands the bank to the ring, which sets its ready bit in
STATE. The first ready bank becomes the read bank. The host reads the ready
banks in any order and then writes RELEASE, which clears the ready bit of the
read bank, gives it back to the core and makes the other bank the read bank.
The ring keeps a bank until the host releases it, and the core writes only
into a bank that the ring does not hold. While the core domain runs, a
RELEASE with no bank ready has no effect and returns done.

RELEASE is refused while the core domain is stopped, stopping, restarting, in
reset or releasing, which are the states in which a write to a core register
is refused too. The core learns of a release through a toggle for each bank,
and a core soft reset clears both sides of these toggles, so a release that
the core had not yet seen would be lost and its bank would never be used
again. The host repeats a refused RELEASE once the core runs. A core soft
reset leaves the ready banks with the ring, and the host reads and releases
them after the restart as before.

A read of a bank that is not ready returns 0 with status refused. The core
hands over a bank only after its last write, so a read of a bank that is being
written is always refused. The host may therefore poll the responses without
reading STATE first.

Dwell port
----------

A ``dwell_start`` pulse is judged by ``dwell_busy`` in its own cycle. It is
accepted if ``dwell_busy`` is low in that cycle and ignored otherwise.
``dwell_busy`` rises two cycles after the accepted pulse, so a second pulse in
the very next cycle still sees it low, and it is ignored as well. From then on
``dwell_busy`` stays high until the cycle in which ``dwell_done`` pulses, in
which it is low unless a core stop takes effect, so a new dwell can start in
that cycle.

``dwell_cells`` and ``dwell_error`` are cleared to 0 in the cycle in which
``dwell_busy`` rises for an accepted start. They take the dwell's outcome in
the cycle of ``dwell_done`` and hold it until the next accepted
``dwell_start``. For a start held high for two cycles from cycle n:

=====  ===============  ==============  ================================
Cycle  ``dwell_start``  ``dwell_busy``  ``dwell_cells``, ``dwell_error``
=====  ===============  ==============  ================================
n      1, accepted      0               outcome of the last dwell
n + 1  1, ignored       0               outcome of the last dwell
n + 2  0                1               0
=====  ===============  ==============  ================================

The dwell begins by asking the AGC to hold its gain. Once the AGC has
acknowledged the hold, the crossing buffer is flushed, so the search sees only
samples scaled with the held gain. The steps are given in the *Search path*
chapter (Dwell sequence). ``dwell_done`` pulses only after the ring has copied
the dwell's RESULT, EST_CYCLES and ENTRY registers, so they can be read as soon
as ``dwell_done`` is seen.

``dwell_busy`` is also high while the core domain is stopped, stopping,
restarting or in reset, and from the chip reset until the core domain first
runs. After a stop request it rises at the last ``core_clk`` edge that reaches
the core logic. After a restart it falls at the first edge that reaches the
core logic, or at the edge given in *Reset release* below when a soft reset is
released with the restart.

``dwell_abort`` is taken in any cycle from the one after an accepted
``dwell_start`` until the dwell begins to report its result. The dwell then
ends once the units it uses have come to rest (a running estimate is finished
first), with ``dwell_done`` pulsing, ``dwell_error`` high and ``dwell_cells``
0. RESULT
shows aborted, and no response bank is handed to the ring. An abort taken while
the core domain is stopped acts after the restart. An abort is ignored when no
dwell is in progress and while the dwell is already reporting its result.

A dwell whose crossing buffer was full at any time between its flush and the
end of its capture (RESULT bit 14) runs no estimate. It ends after its search
or its capture with ``dwell_done``, ``dwell_error`` high and ``dwell_cells``
0, and no response bank is handed to the ring. RESULT and ENTRY are copied
as for any other dwell, so ENTRY shows the entries of its search. The buffer
fills only while the core domain is stopped.

A core soft reset during a dwell ends it. When the core domain leaves reset,
``dwell_done`` pulses once with ``dwell_error`` high and ``dwell_cells`` 0,
and RESULT is not copied.

Stops and resets
----------------

=====================  =========================  ==================  ============================
State                  ``dwell_*``                ``ctl_out_*``       Registers
=====================  =========================  ==================  ============================
chip reset             busy 1, others 0           0                   reset values
sample domain stopped  as without the stop        ring runs           writes to the sample domain
                                                                      and SNAP refused
sample domain reset    as without the reset       ring runs           the same
core domain stopped    busy 1, done 0, cells and  ring runs           writes to the core domain,
                       error held                                     RELEASE and SNAP refused
core domain reset      busy 1, done 0, cells and  ring runs           the same, and ready banks
                       error held                                     kept
=====================  =========================  ==================  ============================

A dwell whose core domain is stopped waits and goes on after the restart. A
dwell that starves for samples while the sample domain is stopped also waits.

A soft reset of the sample domain resets the AGC and the sample side of the
ring crossings, but not the crossing buffer, whose words are delivered as
usual. A soft reset of the core domain resets the correlator, sorter, capture,
dwell sequencer and estimator, but not the dwell port outputs, the crossing
buffer's pointers or the configuration and code stores.

When the ring asserts a domain's soft reset, it drops that domain's pending
write and its part of a pending snapshot in the same ring cycle. A dropped
write was either performed before the stop took effect or not at all, with one
exception. A SYNC_CODE word is written one byte at a time over a rotation of
the code store, and the rotation goes on after the restart without the
dropped request, so a dropped SYNC_CODE write can leave the word partly
written. The bytes that the rotation passed before the core stopped then hold
the new value and the others the old one. The host can avoid the doubt by
waiting for STATE bit 4 or 5 to clear before it sets a reset bit, and
otherwise writes the SYNC_CODE word again.

Values after a reset
~~~~~~~~~~~~~~~~~~~~

``rst_n`` sets every register that has a reset value, and both domains then
run, because CTRL is 0 and the stop gates come out of reset open. A soft reset
asserts only once its domain is stopped, so the values below are the same
whether the domain was running or already stopped when the host set the reset
bit. The soft reset columns give the values while the domain is held stopped in
reset, and the notes say what changes at the restart. A value marked kept is
left as it was before the reset. A value marked free is not fixed by this
specification, and the notes say why the host never depends on it.

.. list-table::
   :header-rows: 1
   :widths: 17 17 17 17 32

   * - Register or port
     - After ``rst_n``
     - Core soft reset
     - Sample soft reset
     - Notes
   * - ID
     - 0x444D5301
     - 0x444D5301
     - 0x444D5301
     -
   * - CTRL
     - 0
     - kept, bit 3 set
     - kept, bit 2 set
     - Only ring writes and ``rst_n`` change CTRL.
   * - STATE bits 1:0, stopped
     - 0
     - bit 1 is 1
     - bit 0 is 1
     - A bit follows its gate through a ring synchronizer, so it clears two or
       three ring cycles after the gate opens at the restart.
   * - STATE bits 3:2, in reset
     - 1, then 0 once each release reaches the ring
     - bit 3 is 1
     - bit 2 is 1
     - The bits clear at the ring edges given in *Reset release*. After
       ``rst_n`` a bit stays 1 for as long as its domain's clock does not run.
   * - STATE bits 5:4, write pending
     - 0
     - bit 4 is 0
     - bit 5 is 0
     - A write pending at the assertion is dropped.
   * - STATE bit 6, snapshot pending
     - 0
     - the core's part dropped
     - the sample part dropped
     - The bit clears when the other domain's copy arrives.
   * - STATE bits 10:8, banks
     - 0
     - kept
     - kept
     - A bank that the core hands over at its last edge before the stop is
       ready too.
   * - RING_COUNT
     - 0
     - kept
     - kept
     -
   * - RESULT, EST_CYCLES
     - 0
     - kept
     - kept
     - A core soft reset drops a result that the ring has not yet copied. The
       dwell count in RESULT bits 7:0 restarts with the core logic, so the first
       dwell after ``rst_n`` or a core soft reset reports 1.
   * - ENTRY_i_A, ENTRY_i_B
     - 0
     - kept
     - kept
     - The fields of an entry whose valid bit (ENTRY_i_A bit 31) is 0 are
       copied as the sorter holds them (see below).
   * - Counters 0x040 to 0x048
     - 0
     - kept
     - kept
     - The counters behind the copies are reset only by ``rst_n`` as well, so
       the next snapshot continues from them. A copy that a soft reset drops
       leaves the old values in the ring.
   * - Core configuration, 0x100 to 0x107
     - reset values of the register map
     - kept
     - not affected
     -
   * - AGC_BLOCK, AGC_FIXED
     - reset values of the register map
     - not affected
     - kept
     -
   * - AGC gain code, seen in RESULT bits 19:15 of later dwells
     - 16
     - not affected
     - 16
     - The AGC chooses a new code at the end of each block, or takes the fixed
       code once AGC_FIXED bit 0 is set. A sample soft reset during a search
       leaves the code at 16, or at the fixed code, for the rest of that dwell,
       while RESULT reports the code held at the dwell's start.
   * - SYNC_CODE store
     - 0, every chip +1
     - kept
     - not affected
     -
   * - MID_CODE store
     - free
     - kept
     - not affected
     - The store cannot be read, and the host loads every code after the chip
       reset before the first dwell, so its power-up contents never reach a
       response.
   * - RESPONSE banks
     - free, no bank ready
     - kept
     - not affected
     - A read of a bank that is not ready is refused with data 0, so the
       power-up contents cannot be read. The core writes all 128 words of a
       bank (0 in unused slots) before it hands it over. A bank that it was
       writing at a core soft reset stays not ready.
   * - ``ctl_out_data``, ``ctl_out_frame``
     - 0, up to ring edge 4
     - not affected
     - not affected
     -
   * - ``dwell_busy``
     - 1, low after ``core_clk`` edge 4
     - 1
     - not affected
     - Falls after ``core_clk`` edge 7 of the restart.
   * - ``dwell_done``
     - 0
     - 0
     - not affected
     - Pulses once after ``core_clk`` edge 7 of the restart if a dwell was in
       progress at the reset.
   * - ``dwell_cells``, ``dwell_error``
     - 0
     - kept
     - not affected
     - Set to 0 and 1 with that pulse.

The ENTRY registers copy all eight sorter entries, valid or not. The sorter
resets an entry's code, lag and magnitude with its valid bit at ``rst_n`` and
at a core soft reset, but a new search clears only the valid bits. So the
fields of an invalid entry read 0 until a search has filled that entry since
the last of these resets, and after that they hold what an earlier search
left. A dwell that ends before its search gives a first result (an abort early
in the search, or SEARCH_LEN 0) therefore copies eight invalid entries, which
read 0 after a reset. An abort before the search has begun copies the sorter's
list as it stands, which is the last search's list with its valid bits, unless
a core soft reset has cleared it since. Release 1.3 did not reset the fields,
so there an invalid entry could show their power-up values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A ring read of a register in the ring cycle in which it is updated (RESULT copy, counter copy, STATE)
     - The read returns the value before the update, never a mix of old and new bits within one word.
   * - A ring read of the response bank being written
     - Refused with data 0, because the bank is not ready.
   * - RELEASE in the ring cycle of a hand-over
     - The release applies to the old read bank, and then the hand-over sets its bank ready.
   * - A ring write to a core or sample register while the domain is stopped, stopping, restarting, in reset or releasing
     - Refused.
   * - RELEASE while the core domain is stopped, stopping, restarting, in reset or releasing
     - Refused, and the read bank stays ready.
   * - A core soft reset while banks are ready
     - The banks stay ready and can be read. A bank that the core hands over at its last edge before the stop is ready too.
   * - CTRL clearing a reset bit in the cycle in which the stop is seen
     - The soft reset is not asserted, and the domain restarts without reset if its stop bit is clear.
   * - CTRL setting a stop while a write to the domain is pending
     - The write is performed once, before the stop or after the restart (order free).
   * - SNAP while a stop is requested or a domain is stopped or in reset
     - Refused.
   * - A stop requested while a snapshot is pending
     - The snapshot completes after the restart.
   * - A soft reset while a snapshot is pending
     - The reset domain's copy keeps its old values, and STATE bit 6 clears when the other copy arrives.
   * - ``dwell_start`` while the core domain is stopped, stopping, restarting or in reset
     - Ignored, because ``dwell_busy`` is high.
   * - ``dwell_start`` in the cycle of ``dwell_done``
     - Accepted.
   * - ``dwell_start`` in the cycle of ``dwell_done`` while a core stop takes effect
     - Ignored, because ``dwell_busy`` is high.
   * - ``dwell_start`` in the cycle after an accepted ``dwell_start``
     - Ignored, although ``dwell_busy`` is still low.
   * - ``dwell_start`` and ``dwell_abort`` in one cycle
     - The start is taken if ``dwell_busy`` is low, and the abort is ignored.
   * - ``dwell_abort`` with no dwell running
     - Ignored.
   * - ``dwell_abort`` during the flush, search, capture or estimate
     - The dwell ends with ``dwell_done`` and ``dwell_error`` once its units are at rest.
   * - ``dwell_abort`` while the core domain is stopped with a dwell in progress
     - Taken, and the dwell ends after the restart.
   * - ``dwell_abort`` while the dwell reports its result, or in the cycle of ``dwell_done``
     - Ignored.
   * - A valid sample into a full crossing buffer
     - Refused and counted in SMP_REFUSED.

Crossing counters
-----------------

The counters let a testbench show from the ports alone that no word is lost
or duplicated. With a snapshot taken after the samples have stopped, with both
domains running and the core given long enough to drain the buffer (256 words
at one word per three core cycles take under 7 us):

* SMP_ACCEPTED equals CORE_DELIVERED plus CORE_FLUSHED.
* SMP_ACCEPTED plus SMP_REFUSED equals the number of valid samples that the
  sample domain took, less those that sample soft resets discarded.
* RING_COUNT bits 31:16 equal SMP_WRITES modulo 2^16, and bits 15:0 equal
  CORE_WRITES modulo 2^16, plus any writes dropped by soft resets.
* CORE_HIGH_WATER is at most 256.

In any snapshot, SMP_ACCEPTED minus CORE_DELIVERED and CORE_FLUSHED lies
between 0 and 256 plus the samples that arrive while the snapshot crosses,
and no counter other than CORE_HIGH_WATER decreases between snapshots.

Stop and restart figures
------------------------

Both figures are counted from the ring edge at which CTRL changes, which is
the ``ring_clk`` edge after byte B6 of the CTRL write frame is sampled.

``stop_cycles`` is the number of rising edges of the domain's clock after
that ring edge that still reach the domain's logic. For the sample domain
the testbench presents a valid sample at every ``smp_clk`` edge around the
stop and reads SMP_ACCEPTED plus SMP_REFUSED after the restart, which counts
the edges that took a sample. For the core domain it counts the ``core_clk``
edges up to and including the one at which ``dwell_busy`` rises, which is the
last edge that reaches the core logic.

``restart_cycles`` is counted for the sample domain. With a valid sample at
every ``smp_clk`` edge from the CTRL change on, it is the number of the first
edge (the first edge after the ring edge being 1) whose sample is taken,
found from the counters as for the stop.

The stop and restart record (``make stop-record``) measures every stop and
restart of both domains at the output of the root gates, from the same ring
edge. A stop is counted up to and including the last edge that the gate
passes, and a restart gives the first edge that the gate passes with the
domain's logic out of reset. The figures that the testbench measures at the
ports must agree with it for the same events.

A simulation has no metastability, so every synchronizer resolves at the first
edge after its input changes and each figure is the shortest one. In silicon a
synchronizer whose input changes close to its sampling edge can resolve one
edge later. We therefore judge the requirement on the figure with one edge
added for each synchronizer on the path. A stop or a restart passes one
synchronizer, the stop request synchronizer in front of the gate's enable flop.
A restart with a soft reset release passes the logic reset synchronizer behind
the gate as well. Its input is released at the ring edge, at least three edges
of the domain's clock before the gate passes its first edge, so it cannot in
fact resolve late, and the added edge is a margin.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Event
     - Synchronizers
     - Simulation
     - Worst case
     - Limit
   * - Stop of either domain
     - 1
     - 3
     - 4
     - 6
   * - Sample domain restart
     - 1
     - 4
     - 5
     - 8
   * - Sample domain restart with a soft reset release
     - 2
     - 6
     - 8
     - 8
   * - Core domain restart, first edge reaching the logic
     - 1
     - 4
     - 5
     - none
   * - Core domain restart with a soft reset release, first edge with the
       logic out of reset
     - 2
     - 6
     - 8
     - none

Every figure with a limit stays within it. The restart with a soft reset
release reaches the limit of 8 only with the margin edge counted, and 7 is its
worst case in silicon.

Reset release
-------------

Every reset releases its logic through synchronizers, so each port takes its
first transfer after a reset a fixed number of clock edges after the release.
The numbers below hold exactly in a simulation without delays. In silicon a
synchronizer whose input changes close to its sampling edge can resolve one
edge later, so a number can grow by one for each synchronizer on its path.

The release of ``rst_n`` is its rising edge. The release of a soft reset is the
ring edge at which CTRL clears the reset bit, with the stop bit clear (the edge
after B6 of the CTRL write is sampled), while the domain is stopped and in reset.
At that edge the ring drops both the soft reset and the stop request of the
domain. The edges of each clock are counted from the first rising edge after
the release, which is edge 1. An edge that comes at the very time of the
release may count on either side of it.

At the dwell port we count the ``core_clk`` edge after which ``dwell_busy`` is
low, and the edge that samples the first ``dwell_start`` to be accepted. The
sample port has two counts: the ``smp_clk`` edge of the first sample that the
sample domain takes (counted in SMP_ACCEPTED or SMP_REFUSED), and that of the
first sample that the crossing buffer accepts (counted in SMP_ACCEPTED). At
the ring we count the ``ring_clk`` edge at which the node forwards its first
byte after ``rst_n``, and after a soft reset the first edge at which STATE
shows the domain out of reset and a write into the domain is accepted. A read
takes its data at the edge that samples B3, and a write is judged at the edge
after B6 is sampled.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Reset
     - Dwell port, ``core_clk`` edges
     - Sample port, ``smp_clk`` edges
     - Ring, ``ring_clk`` edges
   * - ``rst_n``
     - ``dwell_busy`` low after edge 4, first ``dwell_start`` taken at edge 5
     - First sample taken at edge 3. The buffer accepts samples from edge 3, or
       from the first edge after ``core_clk`` edge 3 if that is later, and
       refuses those taken before.
     - The bytes sampled at edges 1 and 2 are dropped, and ``ctl_out_*`` stay 0
       up to edge 4. The byte sampled at edge 3 is the first forwarded, after
       edge 5.
   * - Core soft reset
     - ``dwell_busy`` low after edge 7, first ``dwell_start`` taken at edge 8
     - Not affected. The buffer accepts samples while it has room.
     - STATE bit 3 clear and core writes accepted from the third edge after
       ``core_clk`` edge 6
   * - Sample soft reset
     - Not affected
     - First sample taken at edge 6, and accepted unless the buffer is full
     - STATE bit 2 clear and sample writes accepted from the third edge after
       ``smp_clk`` edge 6

Edge 6 after a soft reset is the first edge at which the domain's logic is out
of reset. At the nominal clock rates it comes before ring edge 1 after the
release for the core, and between ring edges 3 and 4 for the sample domain. A
STATE read that directly follows the CTRL write, whose B3 is sampled at ring
edge 4, therefore finds the core out of reset, while the sample domain shows
out of reset only from ring edge 6.

After ``rst_n`` the buffer's write side waits until it sees the read side out
of reset, and the read side is released by the core's control reset
synchronizer. While both clocks run, ``core_clk`` edge 3 comes before
``smp_clk`` edge 2, so the sample domain's own release decides and the first
sample accepted is that of edge 3. When the chip clock starts late, the read
side decides. For example, if ``core_clk`` starts after ``smp_clk`` edge 10,
with its edges 1 and 2 before ``smp_clk`` edge 11 and its edge 3 after it, the
samples of edges 3 to 11 are refused and that of edge 12 is the first
accepted.

The testbench checks the counts at the dwell port and the sample port, and the
ring's count after ``rst_n``, exactly, but not every part of them. After a core
soft reset it presents no ``dwell_start`` before edge 8, and after a sample
soft reset it does not tell an accepted first sample from a refused one. At the
ring after a soft reset it reads STATE only. For the sample domain these reads
take their data at ring edges 5 and 6, on either side of the release. For the
core the earliest frame after the CTRL write takes its data at ring edge 4, so
the read shows only a release that comes too late. No run judges a write at
the edge of a release.
