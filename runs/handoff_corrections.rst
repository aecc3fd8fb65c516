Corrections for release 1.1 (run H1)
====================================

H1 is the R4 netlist laid out again with the sample pins on the notch edges
and the new fill, from a copy of the R4 synthesis and flow folders. The stages
from the floorplan on ran again because their settings changed (floorplan
13 s, placement to routing 1 min 27 s, finish with the fill 2 min 36 s and the
hand-off views 5 min, at 4 threads). Its timing was not signed off.

Pins on the notch edges
-----------------------

The 26 sample pins stood 0.3 um inside the notch edges. The detailed router
takes the outside of the L for an obstruction, and with the pins on the edges
it reported each of them as a short:

.. code-block:: text

   violation type: Short
           srcs: net:fe_valid obstruction:
           bbox = (2239.9990, 1219.1600) - (2240.0010, 1219.3600) on Layer Metal3
   [WARNING DRT-9910] 26 violations are left after 3 rounds; this layout does not close.

``flow/pins.tcl`` now draws every pin on its edge, and ``flow/notch_pins.tcl``
takes the outer 0.3 um from the notch pins for detailed routing alone and
gives it back before the fill cells, so the router closes with no violation
and the routed design has the pins on the edges. The abstract read-back holds
every signal pin to the edge that the pin table names, and the floorplan check
asks the notch pins to touch the notch.

=============================  ==================================  ==================================
Pins                           R4 (release 1.0)                    H1
=============================  ==================================  ==================================
``smp_clk``, ``fe_q[11:0]``    y 1197.7 to 1199.7, centre 1198.70  y 1198.0 to 1200.0, centre 1199.00
``fe_valid``, ``fe_i[11:0]``   x 2237.7 to 2239.7, centre 2238.70  x 2238.0 to 2240.0, centre 2239.00
abstract read-back             26 lines ``FAIL ... does not touch  ``78 signal pins touch the edge
                               the notch west (south) side edge``  that the pin table names``,
                               and exit 1                          passed
=============================  ==================================  ==================================

Density
-------

The sign-off now runs the kit's density rules (``[decks] density = true``).
They take the chip area from the bounding box, so the empty notch counts in
the global figures and in every 800 um window that reaches into it. On R4,
whose GDS held fill cells but no metal or Activ fill, 13 rules failed with 107
markers:

=============================  ===========  ===============  =============
Rule                           Limit        R4               H1
=============================  ===========  ===============  =============
AFil.g, global Activ           35 to 55%    34.20%           39.74%
AFil.g2, Activ window          25% min      2 windows        0
GFil.g, global GatPoly         15% min      21.43%           21.44%
M1.j, global Metal1            35 to 60%    35.89%           38.96%
M1Fil.h, Metal1 window         25% min      2 windows        0
M2.j to M5.j, global           35 to 60%    11.98, 13.39,    37.21, 40.42,
                                            13.02, 9.91%     44.57, 51.19%
M2Fil.h to M5Fil.h, windows    25% min      24 windows each  0
TM1.c, global TopMetal1        25 to 70%    9.09%            30.98%
TM2.c, global TopMetal2        25 to 70%    9.18%            39.08%
markers                                     107              0
=============================  ===========  ===============  =============

``flow/fill.py`` fills the merged GDS in the top cell, each layer in passes of
squares and strips inside the L and clear of the notch, Metal1 and Activ only
where there is no cell. ``make finish`` runs it after the merge. No rule was
left out as one that cannot apply to a block. The windows beside the notch
are the tight ones, since the L there must carry over 40% for the window to
reach 25%. A KLayout measurement of the H1 GDS over the deck's window grid
gave the worst windows at 25.1% (Metal1), 25.3% (Metal2) and 25.8% (Activ),
all in the window from (1920, 920) to (2720, 1720) um. A new netlist can fail
them, so each layout needs the density rules at sign-off.

With the fill, ``signoff run signoff/moers_dms.toml --only drc,lvs,routing
-j 4`` passed on H1: drc ran 862 rules and the density rules with no marker
(68 minutes), lvs passed its 14 items and routing its 6.

Retimed registers of the estimator
----------------------------------

The ``[[retimed]]`` entry named every register of ``u_est``. Synthesis removed
22 of them (``u_gram.y[15]``, bits 240 to 255 of the flattened array, and
``u_gram.post_in[5:0]``), and an entry of these alone failed the RTL check on
the R4 netlist:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 478 s
           fail registers: 316 of 14004 registers' next states differ from the RTL:
           u_est.delta[0], u_est.delta[10], u_est.delta[11], u_est.delta[12], u_est.delta[13] and 311 more

All 316 lie in the estimator's row pipeline: ``row_read_d``, ``delta_valid``,
``delta_row``, ``delta``, ``h_old``, ``mac_re``, ``mac_im``, ``energy``,
``t_hold`` and the push registers into the FFT engine. With them listed, the
check's 64 random runs of 20,000 cycles find no difference, so their next
states differ only from start states that the runs do not reach. Listing the multipliers instead (``u_fft.u_cmul.*``, ``u_gram.u_lane0.*``)
left 314 of them failing. The entry now names the 22 removed bits and these
17 registers, 340 bits:

==============================  =====================================  =====================================
Figure                          ``u_est.*`` (R4 sign-off)              340 bits (R4 netlist)
==============================  =====================================  =====================================
result                          pass, 2,672 s                          pass, 616 s
registers proved                13,676 of 14,090                       13,596 of 14,010
points on random cycles         414                                    414
==============================  =====================================  =====================================

Both runs leave the same points to the random runs: the correlator's
accumulators ``u_corr.g_acc[24]`` to ``[31]``, the magnitude squares of
``u_corr`` and the partial products of ``u_est.u_fft.u_cmul`` and
``u_est.u_gram.u_lane0``, which the proof leaves undecided. The narrowed entry
leaves to them as well the 318 listed registers of the row pipeline and what
they feed, and nothing else of ``u_est``, so a new difference anywhere else in
the estimator now fails the check. The equivalence proof of the placed netlist
against the RTL covers the whole estimator.

Not checked
-----------

H1's timing, power, IR drop, clock report and scan shift were not run, and
the whole sign-off was not run on it. The fill adds coupling on every metal
layer that the sign-off's extraction from the DEF does not see.
