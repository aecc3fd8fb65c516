Local clock gates in placement and the clock tree (run G1)
==========================================================

Release 1.1 gates the register banks with local clock gates: one
``dms_clock_gate`` wrapper (``sg13g2_slgcp_1``) for each bank, named
``u_cg_<bank>``, with the bank's load condition as enable and ``scan_en`` as
test enable. G1 is the first layout of that RTL. Its synthesis holds 56 local
gates (16 in the correlator, one in the sorter, the rest in the dwell
controller, capture, crossing buffer, AGC, sample registers and ring) and
56,519 cells against 74,752 in R4, because the feedback multiplexers of the
banks are gone. The estimator has no local gates yet. G1 went through the
whole flow to the routed and filled layout on four threads, and was checked
with the clock report, the scan shift simulation, the equivalence of the
placed netlist and a sign-off run of the slack, clocks, electrical and power
checks.

Test enables
------------

Every local gate came out of synthesis with its test enable on ``scan_en``,
so the scan swap connected none. The swap now traces the test enable of every
gate through buffers and inverters. The stop gates of ``u_clkrst`` must reach
``scan_mode``, a local gate must reach ``scan_en``, and a local gate that is
tied low or open is connected to ``scan_en``. Anything else stops the step
(FLW-0904, FLW-0905). The floorplan check proves the same on the placed
layout, and the scan shift simulation passes all ten chains on the routed
netlist.

Placement
---------

The placer does not put a gate beside its bank. It weighs the gate's enable
net like its gated clock, and after global placement the 56 gates stood
233 um from the centroid of their registers on average and 881 um at most.
``flow/local_gates.tcl`` now moves each local gate to that centroid after
global placement, and detailed placement legalizes it. A trial on a netlist
with 389 small gates from synthesis showed the same (62 um on average, 477 um
at most, left by the placer) and a core tree 10,000 um longer when the gates
stayed there. Synthesis infers a gate only where the registers' clear is a
timed reset, which the scan bypass of our reset synchronizers is not, so that
trial netlist came from a copy of the RTL without the bypass and was not
kept.

===============================================  ================  ===============
Gate to the centroid of its registers            average (um)      most (um)
===============================================  ================  ===============
after global placement, as the placer left them  233.2             881.1
after detailed placement, moved                  16.3              89.9
after the clock tree                             18.0              171.5
===============================================  ================  ===============

The two gates at 80 and 90 um are the magnitude stages' ``u_cg_abs``, whose
registers lie on both sides of the crossing buffer SRAM, so their centroid
falls on the macro and detailed placement pushes the gate out of its halo.
The tree builder then moved 48 of the gates by 4 um (median) and
``u_cg_window``, the root of a tree of 2,046 registers, by 184 um. The
floorplan check allows 50 um, plus the way out of an SRAM's halo or the notch
where the centroid falls there.

Clock tree
----------

The tree builder balances the trees behind the gates against the rest of the
domain. It places a gate at the depth that its subtree needs: the clock
reaches ``u_cg_window`` (2,046 registers) at 0.82 ns at the slow corner and a
gate of a dozen registers at 1.25 ns. It does not copy integrated gates, so
every ``u_cg_<bank>`` keeps its name, and each got at least one buffer behind
it.

The kit's fanout limit of 8 binds every tree cell, so no leaf drives more
than eight clock pins. For those a buf_4 is enough (95 ps of slew at the
slow corner, 56 ps at typical against the 150 ps limit), but the tree builder
chose a buf_8 for most leaves of R4, with 2.3 times the input load. The
leaves are now buf_4 cells, and the trunk keeps every buffer and inverter. The
trials ran on the trial placement with 389 gates, tree step only, with the
clock network's power at the typical corner with estimated wires, every gate
open and the data still:

==================================================  ===============  =========  ======  ==========
Tree settings                                       core insertion   core skew  cells   power (mW)
==================================================  ===============  =========  ======  ==========
R4: clusters of 8, skew bound 0.4 ns                1.670 - 2.034    0.364      2,622   31.1
buf_2 and buf_4 only                                2.740 - 2.993    0.253      3,015   27.3
buf_2, buf_4 and buf_8 only                         2.362 - 2.633    0.272      2,335   29.3
no inverters                                        1.935 - 2.317    0.382      2,224   31.9
buf_2 leaves                                        1.694 - 2.113    0.419      2,879   25.7
buf_4 leaves                                        1.500 - 1.840    0.340      2,650   29.8
buf_4 leaves, no 16-fold cells, skew bound 0.3 ns   1.869 - 2.161    0.292      2,745   29.3
buf_4 leaves, skew bound 0.3 ns (G1)                1.606 - 1.852    0.246      2,701   30.3
==================================================  ===============  =========  ======  ==========

Without the 16-fold cells or the inverters the trunk gets slower by 0.3 to
1 ns, which the 2.7 ns budget cannot spare. buf_2 leaves save power but give
177 ps of slew at the slow corner and more skew. The skew bound of 0.3 ns
leaves room under the specification's 0.6 ns for routing, which added 0.1 ns
in R4. On
R4's own netlist the same settings gave a core insertion of 1.652 ns against
1.741, a skew of 0.226 ns against 0.345 and 23.7 mW against 32.4 for the
clock network.

Clock cells of the three domains, local gates aside. The R4 column comes from
a rebuild of R4's netlist with its settings, whose tree step printed the same
figures as R4's:

==========  =====  =====
Cell        R4     G1
==========  =====  =====
buf_16      174    74
buf_8       1,219  143
buf_4       917    2,082
buf_1, 2    17     26
inv_16      45     63
inv_8       2      152
inv_1 to 4  8      93
total       2,382  2,633
==========  =====  =====

Results
-------

Insertion and skew from the clock report on the routed layout, with the
wires extracted as the sign-off extracts them (ns):

==========  ======  ===============  =========  ===============  =========
Domain      Corner  R4 insertion     R4 skew    G1 insertion     G1 skew
==========  ======  ===============  =========  ===============  =========
core_clk    slow    1.318 - 1.765    0.447      1.535 - 1.812    0.276
core_clk    fast    0.600 - 0.817    0.217      0.686 - 0.797    0.110
smp_clk     slow    0.822 - 1.114    0.293      1.100 - 1.347    0.247
smp_clk     fast    0.352 - 0.482    0.130      0.464 - 0.578    0.114
ring_clk    slow    0.875 - 1.209    0.334      1.121 - 1.325    0.204
ring_clk    fast    0.365 - 0.516    0.151      0.492 - 0.596    0.104
==========  ======  ===============  =========  ===============  =========

Every domain stays within 2.7 ns of insertion and 0.6 ns of skew. The skew
now comes mostly from the SRAM clock pins, which the tree reaches up to
0.21 ns before the mean register at the slow corner. The registers alone
spread by 0.125 ns in the core.

The sign-off run on the workload gives:

=============================  =======  =======
Figure                         R4       G1
=============================  =======  =======
power, total (mW)              98.0     42.1
clock network (mW)             30.9     11.4
registers (mW)                 63.1     27.1
worst setup, slow (ns)         +0.998   +0.985
worst hold, fast (ns)          +0.072   +0.086
clock slew, typical (ps)       82       56
hold buffers after the tree    316      493
=============================  =======  =======

The power figures are estimates on typical SRAM views, as in R4. The
correlator's banks, which held over half of R4's register power, are open for
0.3 to 11% of the workload's core cycles. At the tree step the gate enables have 3.0 ns of
setup slack at the slow corner and 0.35 ns of hold at the fast one.

Open
----

The utilization over the L at the floorplan fell to 48.6%, outside the
floorplan check's 53% with 1.5 points of tolerance, so ``make check-floorplan``
and the CI flow fail on it with this RTL. The outline is frozen. The other
sign-off checks (function, logic, layout and decks) were not run on G1, and
the estimator's gates are still to come. The tree builder still warns that
two register paths differ by 20 cells (CTS-0935), which our sign-off does not
judge.
