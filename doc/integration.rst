Integration notes
=================

Moers-DMS is delivered as one flat hard block, ``moers_dms``, in IHP SG13G2.
It is an L-shaped macro that wraps around the front end's down-converter,
which sits in the block's northeast notch. The block takes samples from the
down-converter on the notch's inner edges, is controlled by the host over the
daisy-chained control ring on its west edge, and is started and watched by the
chip's dwell controller through the dwell port on its south edge. It has one
supply, three mutually asynchronous clocks and full scan.

Unless a figure names another run, it comes from run R9, the routed layout
of release 1.5, whose whole sign-off run in a clean checkout passed (run
record *Sign-off of release 1.5*).
Figures that rest on typical-only SRAM views are marked as estimates.

Views
-----

``make handoff`` writes the views of the routed design into
``build/handoff`` and reads each one back: the abstract against the routed
DEF (outline, notch, pins and obstructions), both netlists' ports against the
RTL, and the parasitics and timing models against timing of the netlist at
each corner. After the sign-off run, ``make delivered-sdc-check`` reads each
delivered SDC with the netlist and parasitics and compares its worst slacks
with the sign-off's.

============================  ====================================================
View                          Content
============================  ====================================================
``moers_dms.gds``             layout, with fill cells, metal and Activ fill and the
                              kit's SRAM layouts merged in
``moers_dms.lef``             abstract: the L outline (an OVERLAP polygon in a
                              bounding box of 2,720 by 1,566 um), pins on their
                              edges and layers, the TopMetal2 straps as VDD and
                              VSS pins, obstructions over the rest of the L
``moers_dms.v``               routed netlist with the scan chains, without fill and
                              decap cells
``moers_dms_physical.v``      the same with fill and decap cells and their supplies
``moers_dms_slow.lib``        timing model at the slow corner (1.08 V, 125 C)
``moers_dms_fast.lib``        timing model at the fast corner (1.32 V, -40 C)
``moers_dms_slow.spef``       extracted wires, slow corner (capacitance x 1.12)
``moers_dms_fast.spef``       extracted wires, fast corner (capacitance x 0.88)
``moers_dms_func.sdc``        constraints of the functional mode, standalone
``moers_dms_shift.sdc``       constraints of the scan shift mode, standalone
``moers_dms_grade_slow.lib``  timing model at the slow corner, written with the
                              core clock at the 130 MHz grade (7.692 ns)
``moers_dms_grade_fast.lib``  the same at the fast corner
============================  ====================================================

The stop and restart record of the bench (``make stop-record``) goes with them.

The models without ``grade`` in their names are written from the functional
constraints at 120 MHz, and the ``grade`` models from the same constraints
with ``CORE_PERIOD`` at 7.692 ns, on the same layout and parasitics. Use the
first pair for a chip that clocks ``core_clk`` at 120 MHz and the second for
the 130 MHz grade. ``make handoff-grade`` writes the grade's pair after ``make
handoff`` and reads it back in the same way, and ``make liberty-compare``
compares the pairs corner by corner. On R9 they differ in the library name
and in one value of the fast pair by 0.01 ps (a minimum pulse width of
``core_clk``, whose fifth decimal moves with the period written), because the
period enters no arc. A model holds the block's own
delays and checks between its ports and registers. The port budgets are not
part of it, the crossing bounds lie inside the block, and the reset's maximum
delay of one core period is an exception that it does not carry (see Known
limitations). The minimum period that both pairs give for ``core_clk`` also
comes from the register paths: 7.272 ns at the slow corner, 0.42 ns inside
the grade's period, and 3.105 ns at the fast one. Either pair therefore times
the block at either grade once the chip sets its own clock period and
uncertainty.

Outline
-------

The outline of release 1.2 is a 2,720 by 1,566 um box, origin at the
southwest corner, with a 480 by 520 um notch cut from its northeast corner for
the down-converter. Nothing of the block is placed, routed or strapped in the
notch. Releases 1.0 and 1.1 had a 2,720 by 1,720 um box with the same notch,
so a chip floorplan built for 1.0 or 1.1 must change for 1.2. The block is
154 um lower, its inner corner moved from (2,240, 1,200) to (2,240, 1,046),
and the down-converter in the notch, the sample pins on the notch's edges and
the ring pins on the west edge moved down with it (pin table below).

==========================  =====================================================
Item                        Value (um, um2)
==========================  =====================================================
die polygon                 (0, 0), (2720, 0), (2720, 1046), (2240, 1046),
                            (2240, 1566), (0, 1566)
notch                       (2240, 1046) to (2720, 1566), 480 by 520
inner corner of the L       (2240, 1046)
area of the L               4,009,920 um2
core area                   9.6 in from the west and east edges, 11.34 in from
                            the south and north edges and from both notch sides
==========================  =====================================================

The abstract gives the outline as an OVERLAP polygon, which is the L itself,
and has no obstruction in the notch, so the down-converter can be placed there
and the chip can route to the sample pins from inside the notch. The routed
DEF (``6_final.def``, which the sign-off and the hand-off read) agrees with
it. Its die area is the same polygon, and it carries no routing blockage over
the notch. The layout databases do hold one on every metal layer, from 0.3 um
inside the notch edges, to keep the block's own power grid and later edits out
of the notch, and the final DEF is written without them. The abstract
read-back fails on any shape of the abstract and on any routing blockage of
the DEF in the notch.

Signals route on Metal1 to TopMetal1 inside the outline, and TopMetal2 holds
only the supply straps. The chip must route nothing of its own over the block,
apart from its supply straps on TopMetal2 (see Supply).

The GDS carries metal fill on Metal1 to TopMetal2 and Activ fill in the halos,
all inside the L, at least 1 um (3 um on the top metals) from its edges and
clear of the notch. The top-metal fill keeps 4.9 um off the straps, outside
the band that the abstract leaves open around the supply pins. The block
passes the kit's density rules alone, with the notch counted as empty, so the
chip's fill need not enter it.

Pins
----

Each interface sits on the edge next to the logic that serves it: the samples
on the two notch sides, the ring on the west edge in chain order, and the
dwell port, ``core_clk``, ``rst_n`` and the scan pins together on the south
edge near its east end. The table is generated from the routed DEF and the
constraints (``flow/pin_table.py``). A budget is the outside delay, minimum to
maximum, that the constraints of each mode allow at the port. It is counted
from the mean clock arrival at the block's port registers, not from the clock
pin, so the chip's registers that face the block must be balanced against the
block's insertion delay (see Clocks). The Liberty views include the clock
tree in their arcs from each clock pin. Every input goes first to a flip-flop
and every output comes straight from one.

.. include:: pins.inc
   :end-before: .. supply pins

Every pin touches the edge that the table names, the notch sides included,
so the down-converter's wires meet the sample pins at the notch edge. On
the west edge ``ctl_in_*`` come from the previous node of the ring and
``ctl_out_*`` go to the next, with ``ring_clk`` between the two groups.

Supply
------

The block has one supply, VDD and VSS at 1.2 V. The SRAMs' periphery
(``VDD!``) and array (``VDDARRAY!``) supplies are joined to VDD inside the
block. The block's supply pins are its TopMetal2 straps, which run east and
west across the whole L. Below them, TopMetal1 straps running north and south
every 60 um carry the supply down to the Metal1 rails of the cells and to the
Metal5 straps over the SRAMs.

The chip's grid lands on the straps on TopMetal2 itself. Its east-west straps
continue the block's straps at the same centres and width, and may also be
drawn over their full length. The chip grid therefore needs the block's
60 um pitch and phase where it crosses the block: VDD at y = 61.34 + 60 k um
(k = 0 to 24) and VSS at y = 31.34 + 60 k um (k = 0 to 25) in block
coordinates, each 3 um wide. The straps start 9.6 um inside the west edge.
South of the notch they end 9.92 um short of the east edge, and in the north
arm they end 2 um short of the notch, so the north arm's straps are fed from
the west edge unless the chip also reaches them from the notch.

.. include:: pins.inc
   :start-after: .. supply pins

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% of 1.2 V on each rail. The
drops of the chip grid and of the block add, so the limit is shared between
the two levels. The sign-off of run R9 held the supply ideal along every
TopMetal2 strap and loaded the grid with the power of the testbench's
workload run (see Power), at 120 MHz in ``make signoff`` and at 7.692 ns in
the grade's variant. The block uses about a fiftieth of the limit at either
grade and leaves the rest to the chip, which must count the resistance along
the straps as part of its own share. The chip's share below is that of the
130 MHz grade, which is the smaller.

======  ================  ================  =========  =========================
Rail    Block, 120 MHz    Block, 130 MHz    Limit      Left to the chip
======  ================  ================  =========  =========================
VDD     1.20 mV (0.100%)  1.30 mV (0.108%)  36 mV      34.7 mV (2.89%)
VSS     0.56 mV (0.047%)  0.60 mV (0.050%)  36 mV      35.4 mV (2.95%)
======  ================  ================  =========  =========================

On VDD the worst drop lies at a cell near (1,118, 809) um and on VSS at a
leaf buffer of the core clock tree near (684, 775) um, at both grades. At the
grade the drop grows by 8% (VDD) and 7% (VSS), in step with the workload's
power (5%) and the clock network's (7%), since only the core clock is
faster.

These drops are estimates, because the power behind them rests on the
typical views (see Power). Dynamic drop was not analysed.

Clocks
------

The three clocks are mutually asynchronous, and each enters next to the logic
it drives. The ring stops the sample domain for each retune and the core
domain between dwells, at a latch-based root gate inside the block. The
*Clocks, stops and resets* chapter describes the domains.

============  =========  ================  =================  ===============================
Clock         Frequency  Pin               Root gate          Sinks
============  =========  ================  =================  ===============================
``core_clk``  120 MHz,   south edge        ``u_core_gate``    core logic, seven SRAMs, one
              130 MHz                                         port of each two-port SRAM
              grade
``smp_clk``   30.72 MHz  notch south side  ``u_smp_gate``     AGC, crossing buffer write side
``ring_clk``  20 MHz     west edge         none               ring node, response RAM port B
============  =========  ================  =================  ===============================

In the scan shift mode all three run at 25 MHz.

The core clock has two grades on one layout. The requirements' 120 MHz
(8.333 ns) is signed off by ``make signoff``, and the 130 MHz grade
(7.692 ns) by ``make signoff-grade``, which times both modes at the slow,
typical and fast corners, the clocks, the electrical limits and the power at
that period. For the grade, read the functional constraints with
``CORE_PERIOD`` set to 7.692. The setup uncertainty stays 0.25 ns, the dwell
port budgets stay 3.3 ns in and 3.8 ns out, and the crossing bounds follow
the core period. At 7.692 ns the worst setup slack is +0.421 ns at the slow
corner (+0.164 ns with the router's estimate of the metal fill), hold is
+0.052 ns, and the workload draws 26.1 mW (24.8 mW at 120 MHz). The worst
slack from a core synchronizer's first stage to its second falls from
+7.18 ns to +6.54 ns. The bench's stop_restart run, whose waits are in ns,
takes 51,912 core cycles at the grade, against its bound of 50,000 at
120 MHz; every stop and restart figure of requirement 2 is the same at both
grades.

The stop control and the crossing buffer's pointer synchronizers of each
stoppable domain run on the ungated clock, so the root gate does not protect
them. ``smp_clk`` must therefore stay free of glitches at the pin while the
front end retunes, and a clock must run for its domain to stop, restart or
leave reset, since each of these is counted in edges of that clock.

The insertion delay from the clock pin to the sinks, root gate included, must
stay within the specification's 2.7 ns in the core and sample domains, and
the skew within 0.6 ns in every domain. The figures below are from the clock
report of run R9 (``make clock-report``). It extracts the wires once with the
kit's rules and via resistances and scales their capacitance by 1.12 at the
slow corner and 0.88 at the fast one, as the sign-off does. Cell delays are
nominal, and the SRAM clock pins count as sinks.

.. table:: Insertion delay and skew, run R9

   ==========  ======  ===================  =========  =========  ======
   Domain      Corner  Insertion (ns)       Mean (ns)  Skew (ns)  Sinks
   ==========  ======  ===================  =========  =========  ======
   core_clk    slow    1.700 to 2.078       1.935      0.378      12,445
   core_clk    fast    0.748 to 0.919       0.861      0.171      12,445
   smp_clk     slow    1.372 to 1.591       1.560      0.219      405
   smp_clk     fast    0.571 to 0.677       0.656      0.106      405
   ring_clk    slow    1.142 to 1.349       1.330      0.207      1,163
   ring_clk    fast    0.486 to 0.586       0.574      0.100      1,163
   ==========  ======  ===================  =========  =========  ======

The local clock gates sit inside the block behind the stop gates, so the
figures count their registers like every other sink, and the chip sees only
the insertion above.

The mean is the mean arrival at the registers, against which the port budgets
count.

Reset
-----

``rst_n`` is the chip reset, asynchronous and active low. It asserts every
domain's reset at once and is released in each domain by a reset synchronizer
on that domain's clock, so each clock must run for its domain to leave reset.
In the functional mode its path to the synchronizers must stay within one core
period. In the scan shift mode it drives every flop through the synchronizers'
bypass, and the tester has 8 ns of the 40 ns period on each side. The core and
sample domains can also be reset alone by the host over the ring. The
latencies from ``rst_n`` and from each soft reset to the ports are specified
in the *Interface* chapter (Reset release), and the reset structure in the
*Clocks, stops and resets* chapter (Resets). In short, counting edges of each
clock from the first one after the release, with no synchronizer resolving
late:

=================  ================================  =====================  ===============================
Reset              Dwell port (``core_clk``)         Samples (``smp_clk``)  Ring (``ring_clk``)
=================  ================================  =====================  ===============================
``rst_n``          ``dwell_busy`` low after edge 4,  first sample taken at  the byte of edge 3 is the first
                   first ``dwell_start`` taken at    edge 3                 forwarded, ``ctl_out_*`` 0 up
                   edge 5                                                   to edge 4
core soft reset    ``dwell_busy`` low after edge 7,  not affected           core writes taken from the
                   first ``dwell_start`` taken at                           third ring edge after
                   edge 8                                                   ``core_clk`` edge 6
sample soft reset  not affected                      first sample taken at  sample writes taken from the
                                                     edge 6                 third ring edge after
                                                                            ``smp_clk`` edge 6
=================  ================================  =====================  ===============================

The testbench checks these numbers exactly at the ports.

Boot
----

After every chip reset the host loads both code stores over the ring before
the first dwell. The SYNC-DL codes and the basic midamble codes come from the
standard's tables, which the host holds. A soft reset keeps both stores and
all configuration registers, so only ``rst_n`` calls for a reload.

1. Release ``rst_n`` with all three clocks running.
2. Start the first frame at least four ring cycles after ``rst_n`` rises, and
   read ID (0x000), which returns 0x444D5301.
3. Poll STATE until bits 2 and 3 are clear, which shows that the sample and
   core domains have left reset.
4. Write the 32 SYNC-DL codes (SYNC_CODE, 0x200 to 0x23F, 64 words) and the
   128 basic midamble codes (MID_CODE, 0x400 to 0x5FF, 512 words).
5. Write the configuration registers whose reset values do not suit the
   carrier: EST_CTRL (passes and maximum cells), PRUNE, DETECT, MID_K0 and
   MID_K1, and, for a non-standard frame, SEARCH_LEN, SUBFRAME_LEN,
   CAP_OFFSET and AGC_BLOCK.

The codes are writes into the core domain. Only one such write can be
pending, so a frame that comes too early is refused in its status byte and
the host repeats it. The 576 code frames take at least 0.23 ms at one frame
every eight ring cycles. The registers and the word formats are given in the
*Interface* chapter (Register map and Code stores).

Dwells, stops and restarts
--------------------------

A dwell covers one carrier and takes between about 5.6 and 10.6 ms with the
default settings, most of it in the search (the *Plan*, The dwell). The host
and the dwell controller share the work as follows.

1. The host stops the sample domain (CTRL bit 0), waits for STATE bit 0,
   retunes the front end and clears the bit. The sample domain then accepts
   samples again within 8 of its clock edges.
2. If the core domain was stopped after the last dwell, the host clears CTRL
   bit 1.
3. The dwell controller waits for ``dwell_busy`` to be low and pulses
   ``dwell_start`` for one ``core_clk`` cycle.
4. At the end, ``dwell_done`` pulses for one cycle, and ``dwell_cells`` and
   ``dwell_error`` hold the outcome until the next accepted start. The results
   can be read over the ring from that cycle on.
5. The host reads RESULT, the entries and, if ``dwell_cells`` is not 0, the
   response bank, and writes RELEASE. It may then stop the core domain (CTRL bit 1) until the next
   dwell.

The dwell port runs on the ungated core clock, so it keeps its meaning while
the core logic is stopped. ``dwell_busy`` is high during a dwell and also
while the core domain is stopped, restarting or in reset, and a
``dwell_start`` while it is high is ignored. ``dwell_abort`` ends a running
dwell with ``dwell_error`` high. If the host leaves both response banks
unreleased, the next estimate waits with ``dwell_busy`` high. The sample bus
has no back-pressure: samples offered while the sample domain is stopped or in
reset are neither taken nor counted, and a full crossing buffer refuses and
counts them. A dwell that found the buffer full between its flush and the end
of its capture ends with ``dwell_error`` high, ``dwell_cells`` 0 and no
response bank, since an estimate from a midamble with a gap is not given to
the host. The buffer fills only while the core domain is stopped, 256
sample periods (100 us) after the stop at the latest, so a host that keeps
core stops during a dwell well under that never sees this. The cycle rules,
the outcome of requests that meet and the
register fields are in the *Interface* chapter (Dwell port, CTRL, STATE,
Response banks and Where requests meet).

The specification bounds a stop to 6 cycles of the stopped domain and the
acceptance of samples after a sample domain restart to 8. The stop and
restart record (``make stop-record``) measures every stop and restart of the
bench run ``stop_restart`` (seed 1, on the RTL, 48,267 core cycles) at the
root gates: 125 core stops, 25 of them during a dwell, and 102 sample stops
and restarts, each with its histogram. The bench run ``soft_resets`` gives the
restart after a soft reset.

============================  ======  ==============================  ============
Event                         Limit   Design                          Worst
============================  ======  ==============================  ============
core stop                     6       3 edges, 4 at worst             3 (all 125)
sample stop                   6       3 edges, 4 at worst             3 (all 102)
sample restart                8       4 edges, 5 at worst, and 6      4 (all 102), 6
                                      after a soft reset release,     after a soft reset
                                      8 at worst
============================  ======  ==============================  ============

The simulation has no metastability, so every synchronizer resolves at its
first edge. The worst figures add one edge for each synchronizer on the path
(*Interface*, Stop and restart figures).

Scan
----

Scan is full, with ten chains that never mix domains, so no chain needs a
lockup latch. The chains are stitched by location after placement. The SRAMs
are not scanned, but the registers that capture their read data are on the
chains. The lengths below are from the placement log of run R9, and the scan
shift simulation of the routed netlist of R9 (``make scan-sim``) passes ones,
zeros and a random stream through every chain.

=======  =====================================  =======  ============  ==========
Chain    Ports                                  Domain   Shift clock   Flops
=======  =====================================  =======  ============  ==========
0 to 6   ``scan_in[6:0]``, ``scan_out[6:0]``    core     ``core_clk``  1,555 each
7        ``scan_in[7]``, ``scan_out[7]``        core     ``core_clk``  1,551
8        ``scan_in[8]``, ``scan_out[8]``        sample   ``smp_clk``   404
9        ``scan_in[9]``, ``scan_out[9]``        ring     ``ring_clk``  1,162
=======  =====================================  =======  ============  ==========

``scan_mode`` is held high for the whole test. It opens both root gates and
replaces every synchronized reset by ``rst_n``, so the tester controls the
resets. ``scan_en`` is high during shift and opens the local clock gates.
Both are low in functional operation. The tester shifts all three clocks at
25 MHz and has 8 ns of the 40 ns period on each side at the scan ports, so
loading the longest chain takes 1,555 cycles or 62.2 us. The shift mode's
constraints time only shift, with ``scan_en`` held high. The crossings
between the three clocks are bounded as in the functional mode and are not
checked for hold, so a capture cycle should pulse the clocks one at a time or
leave the crossing flops out of the comparison.

Constraints and exceptions
--------------------------

Each mode has its own constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``, arranged by clock and interface. Their port
budgets count from the mean clock arrival at the port registers, which the
sign-off supplies through a procedure of its own. The delivered files
(``moers_dms_func.sdc`` and ``moers_dms_shift.sdc``) stand alone: each budget
counts from the register clock pin nearest that mean at both corners
(``-reference_pin``), and a comment lists each clock's mean arrival at both
corners (core_clk 1.935 and 0.861 ns in run R9's views). Keep the reference
pins if the chip's clock tree differs, since they count each budget from the
block's registers whatever drives the clock pin. A timer that cannot take
``-reference_pin`` should add the listed mean arrival, plus any latency ahead
of the clock pin, to each delay. The files are Tcl, with variables, as the
source constraints are. The drive and load that they assume at the ports are
given under Pins.

The exceptions (the bounded crossings between the clocks, the reset paths and
the scan data inputs in the functional mode) are listed with their reasons and
the endpoints each covers in the constraints section of the *Plan*.

Power
-----

The sign-off of run R9 gives 24.7 mW over the testbench's ``workload`` run
at 120 MHz, and 26.1 mW at the 130 MHz grade.
The activity is the simulated activity of every net over the whole run
(942 us: boot with both code loads, then one dwell of eight cells and four
passes with a 300-lag search), at the typical corner (1.2 V, 25 C). That is
about 20 mA from the supply. The figure is an estimate: it uses the typical
views of cells and SRAMs, and the kit's SRAM views give internal power as one
value per access. A default dwell spends most of its time in the search,
which this run keeps short, so the figure is not the power of a default dwell
(run record *Power by unit and register load shares of R4*).

=========================  ======  ======  ======  ======  ======  ===========
Group (mW)                 R4      R5      R6      R7      R9      R9, 130 MHz
=========================  ======  ======  ======  ======  ======  ===========
registers                  63.1    14.1    14.1    14.0    14.0    14.7
clock network              30.9    6.6     6.6     7.0     7.0     7.5
combinational logic        2.8     2.3     2.3     2.5     2.5     2.6
SRAMs                      1.2     1.2     1.2     1.2     1.2     1.2
total                      98.0    24.2    24.2    24.8    24.7    26.1
=========================  ======  ======  ======  ======  ======  ===========

The R4 and R5 columns are the groups of ``make power-units``, which sums the
sign-off's power of each instance. That target was not run on R6 to R9, so
their columns give the sign-off's own groups from its report instead (sequential,
clock, combinational and macro power, row by row).

Release 1.0 (run R4) clocked every register on every cycle of its domain.
Release 1.1 clocks each register bank through a local clock gate that opens
only in the cycles in which the bank loads (*Plan*, Power), so an idle unit
draws little more than leakage and its share of the trunk. Release 1.2 keeps
the registers and their gates, and its power does not change with the
outline. Release 1.3 sizes the layout for the faster grade, which costs
0.5 mW at 120 MHz. Of R9's total, 18.7 mW is internal power, 5.9 mW
switching power and 0.09 mW leakage.

SRAM views
~~~~~~~~~~

The kit ships Liberty views of its SRAMs at three corners: slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C). Setup and hold at
the slow and fast corners use the SRAMs' own corner views, so the timing
figures are not estimates. At the fast corner the -55 C SRAM view is paired
with the cells' -40 C view, because the kit has no -40 C SRAM view. Power and
static IR drop use the typical views and are estimates.

Channel estimator accuracy
--------------------------

The estimator solves the joint least-squares problem for up to eight cells
by Gauss-Seidel passes (the *Channel estimator* chapter). The passes set in
EST_CTRL bits 2:0 (four by default, seven at most) trade dwell time for
accuracy. The tables below are generated by ``model/est_accuracy.py`` from
the reference model, whose fixed-point path the RTL matches bit for bit.

.. include:: est_accuracy.inc

With one or two cells the passes reach the least-squares taps quickly. One
cell is within 0.5% after one pass, and two cells are within about 2% after
three and 1% after four. With four cells, four passes leave the taps 0.10 to
0.12 of their norm from the least-squares taps, and six or seven passes bring
that to 0.04 to 0.06.

With eight cells the taps are not near the least-squares taps after four
passes: 0.98, 0.88 and 0.42 of their norm away at 10, 20 and 40 dB, and seven
passes change that little. Eight cells of 16 taps give a square 128 by 128
system, which converges slowly and whose least-squares solution amplifies the
noise. At 20 dB the least-squares taps lie 2.85 of the channel's norm from the
true channel, while four passes give 0.355, so with eight cells the distance
from least squares does not measure the estimate's accuracy. A host should take the error
against the true channel, 0.355 for eight cells at 20 dB and four passes, as
that accuracy. The fit still improves with every pass, and at 20 dB and above
so does the error against the true channel. At 10 dB the error against the
true channel is lowest after three passes, and the least-squares taps
themselves are far worse (9.0 of the channel's norm, against 0.52), so there
the early stop is what keeps the estimate useful.

We suggest the default of four passes for up to four cells and for eight
cells at low SNR. With eight cells at 20 dB or more, six or seven passes lower
the error against the channel by a few hundredths. Each step of one cell
costs about 1,470 cycles, so each extra pass of eight cells adds about 11,700
cycles, 98 us at 120 MHz. Four passes of eight cells take 52,906 cycles in
the workload run of R9, against the specification's 56,000, and seven take
about 88,100 (0.73 ms), which is small against a dwell. Pruning (PRUNE)
drops weak cells after each pass, so the remaining cells converge faster.
Note that the tables use random binary codes, not the standard's basic
midamble codes, whose cross-correlation sets the conditioning.

Known limitations
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Limitation
     - Figure
   * - The block is more than twice the size that the requirements estimate,
       because the estimate counted the storage at about one cell a bit and
       left out the estimator's Levinson-Trench recursion.
     - 53,286 cells after synthesis against about 31,000 (run R9, 74,752 at
       release 1.0); the plan takes its size from the synthesis (*Plan*, Size
       from the first synthesis)
   * - The estimator's taps are not near the least-squares taps after four
       passes with eight cells, and EST_CTRL allows seven passes at most.
       The least-squares taps of the square eight-cell system amplify the
       noise, so the passes are the better estimate.
     - 0.88 of their norm from the least-squares taps at 20 dB; from the true
       channel 0.355 after four passes and 2.85 for the least-squares taps
       (table above)
   * - The crossing buffer's read enable and ``u_mid``'s address pass through a
       few gates between their flip-flops and the SRAM pins.
     - timing met at the slow corner, +3.840 ns at the crossing buffer's read
       enable and +5.093 ns at ``u_mid``'s address (run R6)
   * - Four mutants of the sign-off's draw survive the testbench (the
       estimator's unit bench or the power-up bench kills each), and a bypass
       of the sample control reset synchronizer is not seen at the ports
       without delays.
     - 27 of 30 mutants in all and 19 of 20 in control logic caught. Three
       survive in all logic (the bound of the merge push window, the load of
       ``run_last`` in the received-spectrum state, the reset of the first
       sorter unit's entry magnitudes) and one in control logic (the reset
       term of the recursion's clock gate).
   * - The timing models carry the 5% derates in their checks, and keep 23
       arcs that the constraints except (``rst_n`` setup to the three clocks,
       ``scan_in``).
     - a top that applies the same derates matches the block; the extra arcs
       only make the model stricter
   * - Power and static IR drop rest on typical views.
     - 24.7 mW (26.1 mW at 130 MHz) and 0.100% (0.108% at 130 MHz, VDD),
       estimates
   * - The density windows that reach into the notch count its empty area,
       so the L beside it must carry over 40% to pass, and the margin is thin.
     - R9 passes. The Metal1 window at the notch's corner holds 27.1%
       against 25% (Activ 25.8%), and the trial outlines O2 and
       O3 failed there at 24.9% (run records *Sign-off of run R6*, Trial run,
       and *Outline of release 1.2 (runs O1 to O3)*).
   * - The sign-off's extraction does not see the metal fill, which is drawn
       into the GDS after the flow. Our fill timing brackets it between the
       router's floating estimate and grounded metal.
     - at 7.692 ns the worst setup is +0.156 ns floating and +0.200 ns
       grounded, and no limit is broken with either (run record *Sign-off of
       release 1.5*)
