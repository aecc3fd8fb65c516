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
