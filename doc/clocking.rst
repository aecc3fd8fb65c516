Clocks, stops and resets
========================

Moers-DMS runs on three mutually asynchronous clocks. The core and sample
domains can be stopped by the ring between dwells and for a retune, and each
can be reset on its own. This chapter specifies how, and what happens to the
words that cross between the domains meanwhile. What the host sees of it at
the ports and registers is in the *Interface* chapter.

Clocks
------

============  =========  ============================  ========================  =====================================
Clock         Frequency  Source                        Stop gate                 Sinks
============  =========  ============================  ========================  =====================================
``core_clk``  120 MHz    chip clock input, south edge  ``u_clkrst/u_core_gate``  core logic, seven macros, two ports
                                                                                 of the two-port macros
``smp_clk``   30.72 MHz  front end, notch edge         ``u_clkrst/u_smp_gate``   AGC, crossing buffer write side
``ring_clk``  20 MHz     ring, west edge               none                      ring logic, response RAM port B
============  =========  ============================  ========================  =====================================

In scan shift all three run at 25 MHz. A few flops of each stoppable domain
stay on the ungated clock: the stop control, the control reset synchronizer,
the crossing buffer's pointer synchronizer and, in the core, the dwell port, so
that a stopped domain still answers at its ports and still sees its restart.

Stop gates
----------

Each root gate is a latch-based clock gate cell (``dms_clock_gate``) whose
enable comes from one flop on the ungated clock. The ring's stop request for
the domain is a level from a ring flop, which passes a two-flop synchronizer
on the ungated clock into that enable flop. The latch in the cell holds the
enable over the high phase, so the gated clock never shows a short pulse.

Counted in edges of the domain's clock after the ring edge at which the
request changes, the first edge samples the request into the synchronizer,
the second makes it visible, and the third loads the enable flop. A stop
therefore lets edges 1 to 3 through and suppresses edge 4 on, and a restart
passes edge 4 on. When the request changes too close to edge 1, the
synchronizer resolves one edge later and every figure moves by one. The
requirement allows 6 edges for a stop and 8 for a sample domain restart.

The enable flop and the synchronizer are reset by the domain's control reset,
and they come out of it with the gate open. Nothing else resets them, so a
soft reset can never stop or restart a domain by itself.

The signal ``core_ready`` tells the dwell port, on the ungated core clock,
whether the core logic runs. It is high only while the gate is open, no stop
request is seen and the core logic is out of reset. It falls with the
synchronized stop request, one edge before the enable flop closes the gate,
and it rises after a restart when the enable flop opens the gate. When
a soft reset is released with the restart it rises one gated edge after the
logic reset releases, because the last term comes from a flop behind the gate
that the logic reset clears.

Resets
------

``rst_n`` is asserted asynchronously and released through a reset
synchronizer in each clock. Each stoppable domain has two resets. The control
reset is clocked by the ungated clock and only ``rst_n`` asserts it. The logic
reset is clocked by the gated clock, as an ordinary sink of the domain's
clock tree, and the ring's soft reset asserts it too.

==================  ==============  ========================  ===================================================
Reset               Clock           Asserted by               Resets
==================  ==============  ========================  ===================================================
``ring_rst_n``      ``ring_clk``    ``rst_n``                 the ring node and its registers
``core_ctl_rst_n``  ``core_clk``    ``rst_n``                 core stop control, dwell port, crossing buffer read
                                                              pointer, its synchronizer and counters, core
                                                              configuration registers, SYNC-DL code store
``smp_ctl_rst_n``   ``smp_clk``     ``rst_n``                 sample stop control, crossing buffer write pointer,
                                                              its synchronizer and counters, AGC configuration,
                                                              sample-domain write count
``core_rst_n``      core gated      ``rst_n``, core soft      correlator, sorter, capture, dwell sequencer,
                                    reset                     estimator, core side of the ring crossings
``smp_rst_n``       sample gated    ``rst_n``, sample soft    AGC, sample side of the ring crossings
                                    reset
==================  ==============  ========================  ===================================================

Because the logic reset of a domain releases only on its gated clock, it
releases two edges after the gate opens. A soft reset of a stopped domain
is therefore released by the restart.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The host resets a domain by setting its reset bit in CTRL. The ring first
requests the stop, as for the stop bit. Once the synchronized gate status shows
the domain stopped, the ring asserts the soft reset, which asserts the
domain's logic reset asynchronously. The clock is stopped at that point, so the
assertion can never meet an edge. For the core the ring waits one more ring
cycle. A bank toggle from the last core edge before the gate closed passes a
synchronizer of its own, which can resolve one cycle after the gate status,
and the ring must take that bank before it clears its side of the crossing.
The ring keeps the soft reset, and with it the stop, until the host has
cleared the reset bit and the ring has seen the domain's reset through a
synchronizer. Only then is the stop request dropped. The gate opens three
edges later, and the logic reset releases two edges after that.

For example, a sample domain reset from running goes like this, counting
sample clock edges after the CTRL write that sets bit 2:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Sample clock edge
     - Event
   * - 1 to 3
     - The domain still runs, and the stop reaches the gate. The reset discards the samples of edges 2 and 3.
   * - 4
     - First edge that the gate suppresses.
   * - none
     - Two or three ring cycles later the ring sees the domain stopped and asserts the soft reset.
   * - none
     - The host clears bit 2, and the stop request falls at that ring edge. Edges are counted again from here.
   * - 1 to 3
     - The restart reaches the gate.
   * - 4
     - First edge through the gate. The reset synchronizer samples 1.
   * - 5
     - The logic reset releases.
   * - 6
     - First edge with the logic out of reset, and the first sample is taken.

Note that the soft reset touches neither the stop control nor the crossing
buffer's pointers, nor the configuration registers and code stores, which are
all on the control reset. A soft reset is meant to clear a dwell or a sample
path that went wrong, without a reload of the codes.

When the ring asserts a domain's soft reset, it clears its own side of every
crossing with that domain in the same ring cycle (request toggles, the
synchronizers of the acknowledges and result toggles, and the previous-value
flops) and holds them clear as long as the soft reset is asserted. The
domain's side is cleared by its logic reset, so both sides restart from 0 and
no crossing sees a change that was never sent. The ring refuses writes and
snapshots for the domain, and RELEASE for the core, until the domain's release
has come back through a synchronizer (STATE bits 2 and 3). A core soft reset
leaves the ready banks with the ring, because the core keeps its own record
of the banks that the ring holds. Only the bank and release toggles restart
from 0.

Crossings
---------

Every signal that crosses enters its destination through a two-flop
synchronizer (``dms_sync``, or ``dms_sync_clear`` where the ring must clear
it). Multi-bit data crosses only as held data behind a synchronized toggle,
or as Gray-coded pointers.

=====================  ====================  ===============================================
Crossing               From, to              Scheme
=====================  ====================  ===============================================
samples                sample, core          crossing buffer, 9-bit Gray pointers
                                             synchronized both ways
ring writes            ring, core and        request toggle with held address and data,
                       sample                acknowledge toggle back
counter snapshots      ring, core and        request toggle, acknowledge toggle back with
                       sample                held counters
dwell results          core, ring            toggle with held results, acknowledge back
response banks         core, ring            toggle with the held bank number, and one
                                             release toggle a bank back
AGC hold               core, sample          request and acknowledge levels, gain held
stop requests          ring, core and        level into the enable synchronizer
                       sample
stop and reset status  core and sample,      gate enable and a flop behind the logic
                       ring                  reset, synchronized
soft resets            ring, core and        asynchronous assertion, release by the
                       sample                domain's reset synchronizer
=====================  ====================  ===============================================

A word that a crossing accepts is delivered exactly once and in order, or
discarded by one of these rules:

* A valid sample that finds the crossing buffer full is refused and counted
  in SMP_REFUSED. The AGC takes every valid sample whatever the buffer holds.
* A sample soft reset discards, uncounted, the samples taken at the last two
  edges before its gate closed, which the AGC still holds.
* The flush of each dwell, made once the AGC has acknowledged its gain hold,
  skips every word written before it and counts them in CORE_FLUSHED.
* A word read from the buffer whose read data is lost in a core soft reset is
  counted as delivered.
* A ring write still pending when the ring asserts the target domain's soft
  reset is dropped (it may have been performed before the stop took effect).
* A snapshot's copy from a domain that is soft reset before it answers is
  dropped, and the ring keeps the old values.
* A core soft reset drops any result not yet copied. The ready response banks
  stay with the ring.
* ``rst_n`` discards everything.

Reads across a logic reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft reset asserts the logic reset of its domain from a ring flop, at a time
unrelated to the domain's ungated clock, and it reaches the domain's flops in
no fixed order. Flops behind the root gate see no edge then, since the ring
asserts the reset only once it has seen the gate closed. Flops on a clock that
runs through the reset must never take a value from a flop that the reset
clears while it can assert. There are three such readers:

* The dwell port runs on the ungated ``core_clk`` and reads the sequencer's
  done toggle, its fresh flag after a reset and the dwell's outcome. It reads
  them only while ``view`` is high, which is the root gate's enable or that
  enable one cycle earlier.
* ``core_ready`` in ``dms_clkrst`` takes ``core_live`` only while the gate's
  enable is high.
* The ring takes every toggle from the core and sample logic through
  ``dms_sync_clear``, whose clear holds both stages from the ring cycle in
  which the soft reset asserts, and its copies of held data load only on
  those toggles. ``core_live`` and ``smp_live`` reach the ring through plain
  synchronizers, because their fall is what the ring waits for.

The mask of the dwell port rests on an order of events, not on a timed path.
The gate's enable falls at a ``core_clk`` edge, and ``view`` one edge later.
The ring sees the enable low through a two-flop synchronizer and asserts the
reset one ring cycle after that, so more than 100 ns after ``view`` fell. On
the restart the enable rises before any gated edge, and the reset leaves its
synchronizer on the gated clock two edges later, so the port sees the
sequencer in reset, then out of it, at clock edges it shares. The port thus
takes an event from the last gated edge before a stop in the cycle after it,
and a dwell cut by the reset ends with its pulse after the restart, both as
without the mask.

Crossing buffer
~~~~~~~~~~~~~~~

The crossing buffer (``u_xbuf``) holds 256 samples in a two-port SRAM,
written by the sample domain on port A and read by the core on port B. The
write and read pointers are 9 bits wide, one bit more than the address, so a
full buffer (pointers 256 apart) and an empty one (equal pointers) differ. Each
side publishes its pointer in Gray code from a flop, and the other side
synchronizes it and converts it back.

The write side registers the RAM's write enable, address and data, and
publishes the new write pointer in the cycle in which the RAM writes the word,
so the read side can never see a pointer ahead of the data. It compares its
pointer with the synchronized read pointer to find the buffer full, which is
conservative by the few words that the read side freed during the
synchronization. It takes nothing until it sees the read side out of reset.

The read side drives the RAM's read enable from the consumer's request flop
and the address from its read pointer flop, so a word is at ``rd_data`` two
cycles after the request. A flush takes the synchronized write pointer as its
target and steps the read pointer by one word a cycle until it gets there, so
the Gray code that the write side sees changes by one bit at a time. A jump of
the pointer would change several Gray bits at once, and the write side could
catch a mix of old and new bits.

Each pointer synchronizer runs on the ungated clock of its side, so a side
that restarts sees the other pointer as it is now. With synchronizers behind
the gate, a sample domain restarted after the core had drained the buffer
would still see it full for two edges and refuse samples. Both pointers and
their synchronizers are on the control resets, so only ``rst_n`` resets them,
and it resets both sides at once. A soft reset of either
domain leaves the buffer as it is, and the words in it are delivered after the
restart.

For the flow, the RAM wrapper inside the unit is also named ``u_xbuf``, so the
macro's flat name ends in ``u_xbuf/u_xbuf/u_macro`` like those of the other
memories, which end in ``u_<name>/u_macro``.

Scan mode
---------

``scan_mode`` is high for the whole test. It opens both root gates through
their test enables and replaces every synchronized reset by ``rst_n`` itself,
through a multiplexer at the output of each reset synchronizer, so the tester
controls every reset. The soft resets are kept off the asynchronous inputs of
the logic reset synchronizers in scan mode, so no ring flop can reset a flop
during the test. The unit bench ``tests/unit/ctrl/tb_clkrst.sv`` checks that
in scan mode all five resets follow ``rst_n`` between clock edges, with both
soft resets and stops requested, and that the root gates pass the clocks.

Scan is full, with ten chains that never mix domains: eight in the core, one
in the sample domain and one in the ring domain (``scan_in`` and ``scan_out``
bits 0 to 7, 8 and 9). The RTL itself reads neither ``scan_in`` nor
``scan_en`` and ties ``scan_out`` low, apart from the local clock gates, which
take ``scan_en`` as their test enable so that every chain shifts on an open
gate. The scan flops and chains that ``scan_en`` shifts are added after
placement.

Local clock gates
-----------------

Behind the stop gates, 101 local clock gates (``dms_clock_gate``, named
``u_cg_<bank>``) clock the register banks that load less often than every
cycle, each with its bank's load condition as enable. The *Plan*, Power,
gives the rule for which banks get one. A local gate sits beside its bank,
and the tree builder builds a tree of its own behind each gate and balances
it against the rest of the domain, so the insertion and skew budgets above
count the gates' registers like every other sink. Nothing crosses between a
bank and the rest of its domain: the gated clock is the same clock, only with
edges left out.

Timing
------

The reset paths from ``rst_n`` reach only the asynchronous inputs of the reset
synchronizers. In scan mode they also reach every flop through the bypass, so
their recovery and removal are timed against each shift clock.

The soft reset leaves a ring flop and reaches the asynchronous inputs of the
domain's logic reset synchronizer. It asserts only while the domain's clock is
stopped, and it releases through the synchronizer, so it needs no recovery
check against the domain's clock.

The stop request, the stop status and the reset status are single bits into
two-flop synchronizers. The held data of the ring crossings (write address and
data, counters, results, bank number) is stable for at least two destination
cycles before the synchronized toggle that qualifies it, so these paths need
only a maximum delay of one destination period.

The enable flop of a root gate is on the ungated clock, and its path to the
gate's enable pin is an ordinary clock gating check on that clock.
