First routed design (run R1)
============================

R1 took the S2 netlist through the whole flow for the first time: scan swap
and stitch, the tree, repair with the constraints read again after the tree,
global and detailed routing on Metal2 to TopMetal1, antenna repair, fill and
the merged GDS with the kit's SRAM layouts. The whole flow took about two
minutes on 8 threads, and detailed routing took 8 s of it.

Global routing ended with a small overflow against the adjusted capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          314287        113709           36.18%             0 /  5 / 59
   TopMetal1          73000          6411            8.78%             0 /  1 / 10
   Total          2758195        642960           23.31%             0 /  6 / 69
   [INFO GRT-9011] Tightest area (1353.6, 964.8) (1382.4, 993.6) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

Every overflowing edge still had free tracks (GRT-9010), because the global
router keeps 65% of Metal2 in reserve for pin access. Most of these edges lie
on the west edge beside ``u_fft1``, whose read data leaves the macro's south
edge and turns east, and the rest are single edges in the core logic. Detailed
routing finished with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The routed design met timing in the flow's own final report at both corners
(worst setup slack +1.31 ns, worst hold slack +0.23 ns, no slew, capacitance
or fanout violation). Its clock trees missed the specification's insertion
and skew, which runs/cts.rst records together with the fix of R2.

================================  ================
Figure                            R1
================================  ================
cells, fill and taps aside        87,965
design area (cells and macros)    2,339,247 um2
utilization of the core           51%
global route overflow             69 tracks on 32 edges, all with free tracks
detailed route violations         0
antenna violations                0
wire length (global route)        6,364,126 um
vias                              668,816
================================  ================

The fill used the platform's list, which includes decap cells. The kit's
notes warn that decap cells placed as fill can break rule M1.b. The whole
sign-off run on R1 found no DRC violation with them (runs/signoff_r1.rst), so
they stay.
