Outline of release 1.2 (runs O1 to O3)
======================================

The local clock gates of release 1.1 took the block from 74,752 to 53,532
cells, so the L that was sized at 53% for release 1.0 started R5 at 48.0%.
At the floorplan the cells after the scan swap (ties included) and the nine
SRAMs hold 2,125,812 um2, which at 53% asks for an L of 4,010,966 um2, or a
bounding box of 4,260,566 um2 with the 480 by 520 um notch. That is 8.9% less
than the 2,720 by 1,720 um box of releases 1.0 and 1.1.

The flow now derives the die and core polygons from the box's width and
height (``flow/outline.mk``, ``flow/outline.py``), so a trial outline is a
pair of numbers on make's command line and no script holds a coordinate.
The floorplan's own limits set the range of shapes:

==========================================  ==========================================
Constraint                                  Bound on the box
==========================================  ==========================================
west stack: six SRAM heights, one           height at least 1,304 um (core rows for a
back-to-back gap and four bands of at       120 um band: two 40 um halos and 40 um of
least 120 um                                rows, as the macro script checks)
north arm: ``u_resp``, a 60 um channel,     width at least 2,087 um (480 um notch and
``u_spec`` and a halo west of the notch     the core's clearance included)
south edge: ``u_recip``, channel,           about 2,000 um, so that 307 um of south
``u_codes``, halo, then the south pins      pins lie east of the macros
notch and its pins                          480 by 520 um, fixed
==========================================  ==========================================

Three boxes of the same area went through the whole flow on four threads and
through the sign-off's slack, clocks, electrical and placement checks
(``signoff run ... --only slack,clocks,electrical,placement``), on the
synthesis of release 1.1 (commit cf0c9ed). O1 keeps the width and takes the
height out of the west stack, whose bands were the emptiest part of R5's
floorplan picture. O2 shrinks both sides by the same 4.6%. O3 keeps the
height and narrows the block, which squeezes the correlator south of the
notch.

===================================  ============  ============  ============  ============
Figure                               R5            O1            O2            O3
===================================  ============  ============  ============  ============
box (um)                             2,720 x       2,720 x       2,596 x       2,477 x
                                     1,720         1,566         1,641         1,720
capture band of the west stack (um)  214.6         179.4         196.6         214.6
utilization over the L at the        48.0%         53.0%         53.0%         53.0%
floorplan
global route overflow (tracks on     101 on 70     94 on 58      225 on 167    120 on 80
edges)
wire length (m)                      4.190         4.197         4.189         4.221
setup, func, slow (ns)               +1.022        +1.028        +1.064        +1.092
hold, func, fast (ns)                +0.045        +0.070        +0.040        +0.084
core clock arrival, slow (ns)        2.040         1.935         1.933         2.121
clock skew, sign-off (ns)            0.296         0.159         0.304         0.240
===================================  ============  ============  ============  ============

R5's figures are those of its clean-checkout sign-off at eight threads. The
wire length hardly moves, because the white space of R5 lay between the west
SRAM rows and not between units that talk to each other. In every outline
the overflow sits at the same place, on vertical edges at the west end of the
FFT banks' shared channel (x 0 to 200 um, y 600 to 800 um), where the read
data of ``u_fft0`` and ``u_fft1`` and the butterfly's nets run round the
macros' ends. All of it is against the adjusted capacity with free tracks
left, and detailed routing was clean in all three. The worst setup path is
the spectra memory's read into its capture register in O1 and O3 (the SRAM
read path of the Plan) and the FFT bank gate's enable in O2. The worst hold
endpoints are the address and data pins of ``u_codes`` in O1 and O2 and of
the FFT banks in O3, which hold repair serves with the 0.1 ns margin.

O1 was chosen. It has the least overflow and the smallest skew, its setup and
hold are within a few picoseconds of R5's, and it keeps the north arm, the
south edge and the notch's neighbourhood exactly as they were, so the
correlator, the sorter and every pin edge keep their room. O2 doubled the
overflow, in the FFT channel and at the macros' ends east of it, and O3
lengthened the wires and the core tree by 0.19 ns while the correlator lost
its width.

The kit's density rules were run on the three filled GDS files with
``run_drc.py --density_only``.

They take the chip area from the bounding box, so the notch counts as empty
in the 800 um window at the notch's corner, and the L beside it must reach
over 40% for the window's 25%. O1 passed every density rule. O2 and O3
failed one rule each, in that corner window:

=====================================  ============  ===========================  ===========================
Rule                                   O1            O2                           O3
=====================================  ============  ===========================  ===========================
M1Fil.h, Metal1 in any 800 um window,  pass          24.87%, window (1796, 841)   24.88%, window (1677, 920)
25% at least                                         to (2596, 1641)              to (2477, 1720)
every other density rule               pass          pass                         pass
=====================================  ============  ===========================  ===========================

What O2's and O3's corner windows hold was not analysed further, since O1
was ahead on the other figures already. The margin stays thin, so every new
layout needs the density rules at sign-off.

The release layout R6 is O1's outline on the RTL of release 1.2, which adds a
reset term to five configuration gates (the Plan, RTL freeze; design review
Q1). Its synthesis has 53,564 cells by the sign-off's count, 53.1% over the L
at the floorplan (run record *Sign-off of run R6*).
