First synthesis
===============

Runs S1 and S2 synthesize the full RTL at the slow corner (1.08 V, 125 C) with
the 8.333 ns core clock. S1 compared ``LANES`` values without clock gating, S2
is the design as it stands, with clock gates inferred on enable registers.

=============  ==========  =====================
Unit           Plan        S2 count by unit
=============  ==========  =====================
dms_corr       12,600      31,685
dms_est        6,000       13,630
dms_fft        5,000       8,093
dms_sorter     2,200       5,300
dms_ring       2,500       4,147
dms_dwell      600         3,379
dms_agc        1,200       1,005
dms_xbuf       400         797
dms_recip      1,500       756
dms_capture    250         619
dms_regs_smp               471
top, clocks    150         154
total          32,400      70,036 (74,675 with buffers)
=============  ==========  =====================

The count is more than twice the 31,000 cells of the requirements at every
``LANES`` value from 6 to 12 (S1: 77,342 at 6, 79,488 at 7, 83,129 at 9,
88,391 at 12). The correlator's window and code store, the result bank and
the accumulators hold about 6,400 flip-flops, and the Levinson-Trench
recursion added by the design review was not in the plan's estimate. Since no
value of ``LANES`` comes near 31,000, we kept the plan's eight lanes, which use
32 of the 46.875 cycles a sample and leave the real-time margin that six lanes
(43 cycles) would not. The miss stands in the pending list.

Local clock gates (run S3)
--------------------------

Run S3 synthesizes the RTL of release 1.1, with 100 local clock gates
instantiated behind the clock gate wrapper, with the same script and settings
as release 1.0. The table counts logic cells by unit (``make cells``) for the
RTL of release 1.0 and of 1.1, both synthesized with today's tool, so the
1.0 column differs slightly from S2.

=============  ===============  ===============
Unit           1.0 (R4 RTL)     1.1 (S3)
=============  ===============  ===============
dms_corr       31,325           18,063
dms_est        13,401           11,547
dms_fft        7,905            7,543
dms_sorter     5,683            5,862
dms_ring       4,446            2,602
dms_dwell      3,527            2,743
dms_agc        1,027            1,004
dms_xbuf       780              733
dms_recip      747              753
dms_capture    630              479
dms_regs_smp   517              444
top, clocks    597              607
total          70,585           52,380
=============  ===============  ===============

The flat netlist that the layout starts from falls from 74,761 to 53,541
cells, and from 2,026,549 to 1,853,216 um2, with the same 13,996 registers,
all kept under their names. Synthesis keeps all 102 gates (two stop gates and
100 local ones). The cells that went are the feedback multiplexers of the
gated banks: in the correlator alone 13,300 of them, one for each bit of the
window, code store, accumulators, result bank and segment registers. The
sorter gains 179 cells, because its upper half's entries keep their
multiplexers behind the gate (the insert decision settles too late for an
enable) and the gate's enable adds logic.
