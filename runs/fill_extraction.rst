Metal fill in extraction and timing (R5 and R6)
==============================================

Our metal and Activ fill is drawn by ``flow/fill.py`` into the merged GDS
after the flow has finished, so the DEF that the sign-off reads and extracts
holds no fill. R5 signed off without any timing of its fill: worst setup
+1.022 ns at the slow corner and worst hold +0.045 ns at the fast corner. R5's
GDS carries 1,231,008 metal fill shapes on Metal1 to TopMetal2, 0.42 um
(Metal1) or 0.45 um (Metal2 to Metal5) from the wires and 4.9 um from the top
metals. We checked which extractor on this machine counts that fill, and
timed R5 with it. Everything below ran on copies of R5's signed-off layout.

Which extraction sees the fill
------------------------------

The fill of R5's ``6_final.gds`` was read into a copy of the database twice:
as fill shapes, as a DEF ``FILLS`` section holds them, and as special wires
of a ground net. Each copy was extracted as the sign-off extracts, with the
kit's via resistances and ``IHP_rcx_patterns.rules``:

=========================  =============  ===========  ===========================
Extraction                 Fill as        Total (pF)   Change
=========================  =============  ===========  ===========================
OpenROAD (the sign-off's)  none           580.147
OpenROAD                   fill shapes    580.147      none, SPEF equal but its date
OpenROAD                   grounded net   686.958      +18.4%
the router's               none           604.453
the router's               fill shapes    668.305      +10.6%
the router's               grounded net   716.832      +18.6%
=========================  =============  ===========  ===========================

OpenROAD extracted 530,714 wires with and without the 1.23 million fill
shapes, so its extraction reads no fill shape at all. Every net kept its
capacitance exactly. The same shapes as wires of a supply net are counted
as grounded neighbours. The router's extraction counts fill shapes. Its
own result without fill lies 4.2% above OpenROAD's, so it is used below only
for differences.

Per net, for the two nets of largest capacitance and two clock nets (nominal,
in fF):

===========================================  ========  ===========  ========  ===========
Net                                          OpenROAD  + grounded   router    + floating
===========================================  ========  ===========  ========  ===========
``net14448``                                 243.30    258.38       242.15    251.87
``net13720``                                 237.62    310.31       235.85    281.36
``clknet_leaf_0_u_clkrst_u_core_gate_gclk``  191.17    219.51       191.34    204.16
``clknet_5_0_0_smp_clk``                     168.01    245.00       192.29    208.67
===========================================  ========  ===========  ========  ===========

Over the nets of more than 1 fF, grounded fill adds 12.3% in the median and
33% at the 90th percentile (at most 113%). The router's floating fill adds
7.8% and 18.4% (at most 51%). By layer, the router put Metal4 fill first
(+17.0 pF floating, +38.0 pF grounded), then Metal3 and Metal5 (+13 pF
floating, +31 to +33 pF grounded), Metal2 and TopMetal1 (+5 pF floating), and
Metal1 and TopMetal2 at under 1 pF floating.

To see how each treats a fill shape, a single Metal3 wire (100 um, 0.2 um
wide) was extracted alone and with two rows of square fill 0.45 um from it
on each side (total capacitance in fF):

===================  ======================  ====================  ====================
Fill beside wire     OpenROAD, grounded net  router, fill shapes   router, grounded net
===================  ======================  ====================  ====================
none                 7.82                    7.83                  7.83
1 um squares         13.62                   7.88                  13.53
2.5 um squares       14.95                   9.04                  14.84
5 um squares         15.52                   10.43                 15.40
===================  ======================  ====================  ====================

OpenROAD gave 7.82 fF for every case with fill shapes. The router's extraction
treats fill shapes as floating metal: what they add grows with the size of
the squares and stays far below grounded fill. Its model is not documented.
A rough divider puts a 2.5 um square nearer grounded: its coupling to the wire
(about 0.09 fF) against its own area and fringe capacitance to the substrate
(about 0.36 fF) leaves about four fifths of the grounded value, and fill above
and below raises the square's own capacitance further. We therefore take the
router's floating fill as the lower estimate and grounded fill as the upper
bound.

No other extractor here serves. Magic 8.3.629 with the kit's technology reads
datatype 22 as its own fill types but gives them no capacitance. A 100 um
Metal2 wire with 2.5 um fill squares 0.45 um away extracted 7.34 fF, the same
as the wire alone, and 18.58 fF with the same squares drawn as Metal2. KLayout 0.30's extraction
module computes resistance only. Neither was tried at full size.

Density fill in the database
----------------------------

The platform's ``density_fill -rules fill.json`` inserts fill shapes into a
copy of the database, in OpenROAD (340,745 shapes in 20 s) and in the router
(378,839 in 1 s), and a DEF written after it carries a ``FILLS`` section. It
does not serve as our fill. It fills the bounding box, notch included (12,084
of its 12,677 Metal1 shapes lie there), and its rules keep 1 um from wires and
1.2 um between shapes, so it covers 10 to 17% of the L on Metal2 to Metal5
against 30 to 44% for ``flow/fill.py``.

The sign-off's routing check was run on both kinds of fill as ``FILLS``
(``signoff run signoff/moers_dms.toml --only routing``, 2,007 s each on two
threads). It reads the fill: with ``density_fill``'s it failed with 10 shorts
between the sample pins on the notch's edge and fill in the notch (``fe_valid
to metal fill on Metal3 at 2239.900 1219.260 um`` and nine more). With the
fill of R5's GDS it passed 6 of 6 items.

Timing with the fill
--------------------

``make fill-timing`` lists the fill of the merged GDS (``flow/fill_boxes.py``),
has ``flow/parasitics.tcl`` add it as fill shapes or as a grounded net
(``FILL_BOXES``, ``FILL_AS``) and extracts four ways: OpenROAD without fill
(the sign-off's extraction, our reference), OpenROAD with grounded fill, and
the router without fill and with floating fill. ``flow/fill_timing.tcl`` times
each in both modes at both corners, one session each, as the sign-off does:
the SPEF read before and after the constraints, propagated clocks, the
constraints' 5% derates with on-chip variation, recovery, removal and gating
checks. It fails if a fill extraction comes out no larger than its own
extraction without fill, and did so when the router was replaced by OpenROAD
(``FAIL the floating extraction did not count the fill``). The whole target
took 6 minutes on four threads, and the reference reproduced the sign-off's
R5 figures to 0.1 ps.

Worst slack on R5 in ns (setup at the slow corner, hold at the fast one,
recovery and removal included):

=====  =====  =========  =============  ===========  ==============  ==================
Mode   Check  Sign-off   With grounded  Router,      Router, with    Sign-off plus the
                         fill           no fill      floating fill   floating change
=====  =====  =========  =============  ===========  ==============  ==================
func   setup  1.0215     0.7863         0.8916       0.7602          0.890
func   hold   0.0447     0.0724         0.0427       0.0714          0.073
shift  setup  12.4677    12.1283        12.4525      12.2615         12.277
shift  hold   0.0447     0.0724         0.0427       0.0714          0.073
=====  =====  =========  =============  ===========  ==============  ==================

The fill costs the worst setup path 0.13 to 0.24 ns of its 1.02 ns. It stays
the correlator's accumulator path (``u_corr.ring[1][0]`` to
``u_corr.g_acc[25].value[14]``). Hold improves by about 28 ps: the worst hold
paths end at SRAM data inputs (``u_est.u_spec``, ``u_est.u_fft.u_fft1``),
whose data wires gain more delay than the SRAM clocks. No endpoint falls below
R5's worst hold.

With grounded fill, three nets exceed the 0.300 pF limit of their driver at
the slow corner: ``u_est.u_fft.out_bottom[0]`` to ``[2]`` reach 0.302 to
0.310 pF, against 0.256 to 0.261 pF in R5 and 0.284 to 0.288 pF with the
router's floating fill. No net exceeds its slew limit in any variant. The
clock report on the same parasitics puts the core insertion at the slow
corner at 2.468 ns with grounded fill against 2.234 ns in R5 (limit 2.7 ns),
and the core skew at 0.381 ns against 0.419 ns.

What the method assumes and leaves open
---------------------------------------

- The real fill floats. Grounded fill is an upper bound on what it adds, and
  the router's floating fill a lower estimate whose model we could not check
  against a field solver, since none is installed.
- The timer counts every coupling as grounded, as in the sign-off, so neither
  variant shows crosstalk through the fill.
- The corners scale the fill's share by 1.12 and 0.88 like the rest of the
  wiring capacitance.
- Activ fill is left out, because the extraction rules begin at Metal1.
- The typical corner was not timed with fill. R5's clock slew there was
  64 ps against the limit of 150 ps.
- The sign-off itself was not run on a layout with fill beyond its routing
  check. Its extraction would pass over the fill even with ``FILLS`` in the
  DEF.

Release layout R6
-----------------

The fill of R6 is drawn by the corrected ``flow/fill.py`` (run record
*Sign-off of run R6*, Density), which leaves no free strip unfilled and so
puts more Metal1 fill beside the cells than R5 had. ``make fill-timing`` in the
clean-checkout ``make signoff`` of commit c559d3d read 1,112,017 metal fill
shapes and gave the same figures as the trial build before it. The extractions gave
590.6 pF (OpenROAD, no fill), 699.7 pF with grounded fill (+18.5%), and
614.7 and 680.1 pF for the router without and with floating fill (+10.6%).

=====  =====  =========  =============  ===========  ==============  ==================
Mode   Check  Sign-off   With grounded  Router,      Router, with    Sign-off plus the
                         fill           no fill      floating fill   floating change
=====  =====  =========  =============  ===========  ==============  ==================
func   setup  0.8985     0.5886         0.7349       0.6039          0.768
func   hold   0.0693     0.0872         0.0708       0.0975          0.096
shift  setup  12.5329    12.2892        12.5014      12.3702         12.402
shift  hold   0.0693     0.0703         0.0708       0.0763          0.075
=====  =====  =========  =============  ===========  ==============  ==================

Setup keeps at least 0.589 ns with the fill, and no hold slack falls below
the sign-off's. The FFT's output registers stay the nets nearest their
capacitance limit: ``u_est.u_fft.out_bottom[10]`` reaches 0.3053 pF with the
router's floating fill and 0.3303 pF with grounded fill, and
``out_bottom[15]`` 0.3032 pF with grounded fill, against the flip-flop's
0.300 pF at the slow corner. No slew limit is broken. These two nets are
the one electrical miss that the fill can cause, by 2% on the lower
estimate. The routed ECO holds slew limits tighter than the cells' for the
same reason, and doing so for capacitance is the fix that was not yet made.


Typical corner and the 130 MHz grade
------------------------------------

``make fill-timing`` now times the typical corner as well, with the cells'
and SRAMs' ``typ_1p20V_25C`` views and the extraction unscaled, as the
sign-off does there. The reference reproduced the sign-off's typical figures
on R6 exactly (func setup 3.5108 ns, hold 0.1480 ns). The extractions are
kept in ``build/fill_extraction`` and shared by every period and by ``make
clock-report-fill``, and ``FILL_CORE_PERIOD`` times the grade into a folder of
its own. The target now fails on negative setup or hold with floating fill,
and on any slew or capacitance violation with floating or grounded fill.
Negative setup with grounded fill is listed with its paths but passes.

On R6, worst func slack with fill in ns (setup at the slow corner, hold at the
fast one, and the typical corner):

=======  ========  ===========  =============  =============  ===========
Period   Fill      Setup slow   Setup typical  Hold typical   Hold fast
=======  ========  ===========  =============  =============  ===========
8.333    none      0.8985       3.5108         0.1480         0.0693
8.333    grounded  0.5886       3.3611         0.1593         0.0872
8.333    floating  0.6039       3.4112         0.1608         0.0975
7.692    none      0.2575       2.8698         0.1480         0.0693
7.692    grounded  -0.0524      2.7201         0.1593         0.0872
7.692    floating  -0.0371      2.7702         0.1608         0.0975
=======  ========  ===========  =============  =============  ===========

At the grade the floating estimate fails on one endpoint, the correlator
accumulator ``u_corr.g_acc[25].value[29]`` from ``u_corr.ring[1][2]``
(-0.0371 ns), and grounded fill adds ``g_acc[24].value[29]`` and
``g_acc[25].value[28]``. At both periods the target fails on
``u_est.u_fft.out_bottom[10]`` (0.3053 pF floating, 0.3303 pF grounded) and
``out_bottom[15]`` (0.3032 pF grounded) against the flip-flop's 0.300 pF at
the slow corner. Their cause is the route. The driver sits north of
``u_fft0`` and two of its six loads (``even_bottom`` and ``pending_data``)
sit in the channel between the banks, so the router goes around the east end
of the macro: 1956 and 1746 um of wire for cells within about 300 um. A
driver of their own in the channel, or a crossing on TopMetal1, removes the
detour.

With fill the core insertion at the slow corner rises from 2.014 ns to
2.125 ns (floating) and 2.194 ns (grounded), against 2.7 ns, and the core
skew stays within 0.333 ns. No clock limit is broken with either fill.

On R7, built for the grade, the routed ECO holds every data output to 80%
of its capacitance limit. It put a buffer right after ``out_bottom[10]``,
whose flop now drives 15 fF, and gave ``out_bottom[15]`` the two-fold flop
(0.600 pF limit, 0.337 pF with grounded fill). The detour around ``u_fft0``
stays, now behind a driver that carries it, and no slew or capacitance limit
is broken with either fill at either period (run record *Sign-off of run
R7*).
