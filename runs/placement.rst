First placement
===============

Run P1 placed the full design (S2 netlist, scan flops swapped) in the L
outline of 2,720 by 1,720 um less the 480 by 520 um notch, with the nine SRAMs
placed from the data flow. Timing was read at the slow corner in ``func`` with
5% derates and ideal clocks.

========  ===========  ========================================
Clock     Worst slack  Endpoint
========  ===========  ========================================
core_clk  +0.974 ns    u_est.u_recip.rdata[28] (SRAM read capture)
smp_clk   +17.736 ns   u_agc.i_q[9]
ring_clk  +22.019 ns   ctl_out_data[3]
========  ===========  ========================================

Total negative slack is 0. The worst core paths are the SRAM read captures,
as the plan expected, so no RTL change was needed for placement timing. The
utilization over the L at the floorplan is 51.7% against the 53% target, within
the floorplan check's tolerance of 1.5 points. The placement was made before
the two dwell sequencer fixes (flush and SEARCH_LEN), which change a few
control gates. Hold, clock trees and routing were not run in P1.

.. image:: place.png
