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

Where the overflow of R3 lies
-----------------------------

R3's global route ended with 71 tracks of overflow on 33 gcell edges, and 42
tracks on 24 edges after the repairs that follow it. All of it is vertical:

.. code-block:: text

   Metal2          314287        113287           36.05%             0 /  5 / 61
   Metal4          763612        189033           24.76%             0 /  1 /  1
   TopMetal1          73000          6154            8.43%             0 /  1 /  9
   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.

Fifty of the 71 tracks lie in the two gcell columns at the west die edge
(x 0 to 14.4 um) from y 727 to 799 um, which is beside the west end of
``u_fft0``. That memory is 64 um tall and spans the west stack from the
core edge to x 794 um, so every net from the band between the FFT banks to
the capture band above has to pass one of its ends. The nets there are
``u_fft1`` read data and the buffers behind it. The rest are single tracks at
the east end of ``u_fft0`` (x 806 um), in the west stack (x 245 um) and
between the ring and the sorter (x 1,375, y 986 um). The routed ECO reroutes
the nets that it changes with an incremental global route, which counted 73
edges over by one track each and writes no map of them.

The global router keeps 65% of Metal2 in reserve for pin access, so an edge
with 16 tracks of adjusted capacity has about 46 real ones, and GRT-9010
reports free tracks on every edge. Detailed routing uses the real tracks and
ended with no violation. We tried one change at global route (run X1):
``u_fft0`` moved 19.2 um east, to widen the passage at its west end. The
overflow rose to 103 tracks on 57 edges, still at the west edge beside the
memory, and the worst slack at global route moved from +1.00 to +1.14 ns, so
the passage was not the cause and the placement stayed as it was.

================================  ================  ================
Figure, global route              R3                X1
================================  ================  ================
overflow after the first route    71 tracks, 33     103 tracks, 57
                                  edges             edges
Metal2 share of the overflow      61 tracks         82 tracks
worst setup slack (estimate)      +1.00 ns          +1.14 ns
================================  ================  ================
