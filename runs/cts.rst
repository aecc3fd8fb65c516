First clock trees (runs R1 and R2)
==================================

R1 was the first run of the whole flow on the full design, from the
synthesized netlist of S2 through the tree, routing and fill to a merged GDS,
with the settings of P1 and a buffer distance of 100 um for the tree builder.
The tree step reported, at the slow corner:

.. code-block:: text

   [INFO CTS-0901]  Latency 2297.2 - 3075.0 ps, skew 777.8 ps   (core_clk, 12444 sinks, depth 23 - 31)
   [INFO CTS-0901]  Latency 975.4 - 1701.1 ps, skew 725.6 ps    (smp_clk, 400 sinks)
   [INFO CTS-0901]  Latency 1098.4 - 1578.0 ps, skew 479.6 ps   (ring_clk, 1163 sinks)

That misses the specification's insertion of 2.7 ns in the core domain and
its skew of 0.6 ns in the core and sample domains. The clock path to a late
core register showed why. Behind the root gate the trunk ran as a chain of 24
buffers of fanout 1, each about 0.12 ns, spaced by the buffer distance, from
the gate at the south edge to the far corners of the L. Registers on the
ungated core clock (the dwell port and the stop control) were then delayed by
a matching chain of 25 buffers to balance them. The tree builder also spends
skew on setup unless a skew bound is given, which is where most of the 0.78 ns
came from.

For R2 the tree builder gets a skew bound of 0.4 ns, below the 0.6 ns of the
specification to leave room for routing, and no buffer distance, so that it
spaces its own repeaters on the upper metals. Clusters stay at 8 sinks for the
kit's fanout limit. Trials on the R1 placement, tree step only:

============================================  ==================  ==========
Tree settings                                 core latency (ns)   core skew
============================================  ==================  ==========
distance 100 um, no skew bound (R1)           2.30 - 3.08         0.78
distance 100 um, skew bound 0.4 ns            3.63 - 3.94         0.31
same, buf_16 at root and trunk                3.28 - 3.70         0.42
no distance, skew bound 0.4 ns (R2)           1.58 - 1.93         0.34
distance 500 um, skew bound 0.4, buf_16       1.81 - 2.18         0.37
============================================  ==================  ==========

R2 against R1, tree step and final report of the flow:

===========================  ===============  ===============
Figure                       R1               R2
===========================  ===============  ===============
core latency, skew           2.30-3.08, 0.78  1.58-1.93, 0.34
sample latency, skew         0.98-1.70, 0.73  1.01-1.31, 0.30
ring latency, skew           1.10-1.58, 0.48  0.76-1.06, 0.30
hold buffers after the tree  337              318
worst setup slack (flow)     +1.31 ns         +1.07 ns
worst hold slack (flow)      +0.23 ns         +0.29 ns
detailed route violations    0                0
===========================  ===============  ===============

These are the tree builder's own figures at placement. The measured insertion
and skew on the routed design with extracted parasitics are in the clock
report (``make clock-report``).

Clock report with per-corner parasitics
---------------------------------------

The clock report first timed both corners on one set of extracted wires,
while the sign-off scales the wire capacitance by 1.12 at its slow corner and
0.88 at its fast one. It now extracts once with the kit's rules and via
resistances, writes one SPEF for each corner with that corner's capacitance
unit, and times each corner in a session of its own on its SPEF. Its header
states the method. Run again on R3, the report moved as follows (insertion
from the earliest to the latest sink, ns):

==========  ======  ==============  ==========  ==============  ==========
Domain      Corner  Insertion,      Skew,       Insertion,      Skew,
                    one set         one set     per corner      per corner
==========  ======  ==============  ==========  ==============  ==========
core_clk    slow    1.401 - 1.857   0.456       1.457 - 1.938   0.481
core_clk    fast    0.677 - 0.919   0.242       0.651 - 0.878   0.228
smp_clk     slow    0.978 - 1.305   0.327       1.010 - 1.346   0.337
smp_clk     fast    0.432 - 0.571   0.138       0.419 - 0.553   0.134
ring_clk    slow    0.699 - 1.005   0.306       0.729 - 1.040   0.311
ring_clk    fast    0.341 - 0.489   0.148       0.325 - 0.471   0.146
==========  ======  ==============  ==========  ==============  ==========

The core's mean register arrival at the slow corner, 1.801 ns, and its
register skew, 0.202 ns, then equal the sign-off's clock figures of R3. Every
domain stays within the specification's limits either way.

Clock tree of the gated design (run R5)
---------------------------------------

Release 1.1 puts 100 local clock gates behind the two stop gates. R4's tree
was left as the tree builder made it, with eight-fold buffers on most leaves.
For R5 the tree is set up for the gated design as follows (trials in the run
record *Local clock gates in placement and the clock tree (run G1)*):

- Leaves are ``sg13g2_buf_4`` clusters of at most eight sinks. The kit's
  fanout limit of 8 binds every tree cell, and a buf_4 drives eight clock pins
  within 95 ps of slew at the slow corner, with 2.3 times less input load than
  the buf_8 that the tree builder chose for most of R4's leaves. buf_2 leaves
  would save more power but gave 177 ps of slew and more skew.
- The trunk keeps the sixteen-fold buffers and the inverters, since without
  them the core insertion grew by 0.3 to 1 ns, which the 2.7 ns budget cannot
  spare.
- Each local gate is a sink of its domain's tree, and the tree builder builds
  a tree of its own behind the gate, clustered like the rest. It does not copy
  the gates, so each keeps its name.
- Each gate is moved to the centroid of its registers after global placement
  (15.9 um on average after legalization, 160 um at most, where the centroid
  of ``u_est.resid_wdata`` lies in the overlapping halos of ``u_resid`` and
  ``u_mid``).
- The skew bound falls from 0.4 to 0.3 ns, which leaves room for routing and
  for banks that spread wider than one cluster.

The clock report of R5 (``make clock-report`` in the clean-checkout sign-off
run, each corner on its own parasitics) against R4:

==========  ======  ========================  ======================
Domain      Corner  R4 insertion, skew (ns)    R5 insertion, skew (ns)
==========  ======  ========================  ======================
core_clk    slow    1.765, 0.447              2.234, 0.419
core_clk    fast    0.817, 0.217              0.976, 0.178
smp_clk     slow    1.114, 0.293              1.309, 0.230
smp_clk     fast    0.482, 0.130              0.580, 0.128
ring_clk    slow    1.209, 0.334              1.298, 0.233
ring_clk    fast    0.516, 0.151              0.574, 0.117
==========  ======  ========================  ======================

Insertion is the latest sink's arrival from the clock port, root gate
included. The core tree is 0.47 ns longer at the slow corner, because each
gate adds its own delay ahead of its tree, and it stays inside the 2.7 ns
budget and the Plan's 2.4 ns for the gated tree. Skew falls in every domain.

================================  ========  ========
Clock cells                       R4        R5
================================  ========  ========
buf_16                            174       59
buf_8                             1,219     72
buf_4                             917       2,106
buf_1, buf_2                      17        40
inverters                         55        443
total                             2,382     2,720
================================  ========  ========

The clock network's power on the workload, by the sign-off, falls from
30.87 mW in R4 to 6.60 mW in R5 (run record *Sign-off of run R5*). Most of
the fall comes from the gates, which stop the trees behind them while their
banks hold, and the rest from the smaller leaf buffers.
