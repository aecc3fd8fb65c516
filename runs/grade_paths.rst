Paths at the 130 MHz grade
==========================

Before anything changed for the grade, we timed R6 (release 1.2, built for
8.333 ns) at 7.692 ns at the slow corner with ``make grade-paths``. It times
the final DEF with three extractions of the fill timing: OpenROAD's without
fill, as the sign-off extracts (reference), the router's with its floating
fill (the estimate that the grade must meet) and OpenROAD's with the fill as
a grounded net (the bound). Every setup and recovery endpoint within 2.5 ns
was read and sorted into path classes. Cell time includes the launch clock to
output, wire time is the RC delay from driver to load (the wire's load shows
in the cell time), and skew is the capture clock's arrival less the launch
clock's.

R6 at 7.692 ns
--------------

Nothing was within 0.1 ns of failing without fill. With fill, only the
correlator's shared segment was: 5 endpoints with the floating fill (one
failing) and 10 with the grounded one (three failing), all in ``u_corr``.
The worst path of each class, with the floating fill:

======================  =======  =====  =====  =====  ======  ============================================
Class                   Slack    Depth  Cell   Wire   Skew    Worst path
                        (ns)            (ns)   (ns)   (ns)
======================  =======  =====  =====  =====  ======  ============================================
register to register    -0.037   33     7.043  0.040  -0.131  ``u_corr.ring[1][2]`` to
in unit                                                       ``u_corr.g_acc[25].value[29]``
clock gate enable       0.278    10     6.055  0.050  -0.722  ``u_est.state[4]`` to the gate of
                                                              ``u_est.u_fft.g_bank[0].u_cg_data``
register to register    0.375    36     6.588  0.038  -0.182  ``u_est.u_fft.u_cmul.pi[1]`` to
between units                                                 ``u_est.delta[5]``
SRAM read 512x64        0.389    0      6.789  0.001  -0.016  ``u_est.u_spec`` ``A_DOUT[63]`` to
                                                              ``u_est.u_spec.rdata[63]``
SRAM read, other        0.816    1      6.208  0.027  -0.027  ``u_xbuf.u_xbuf`` ``B_DOUT[17]`` to
                                                              ``u_xbuf.u_xbuf.b_rdata[17]``
reset recovery          1.192    24     5.728  0.063  -0.191  ``u_clkrst.u_core_ctl_rst.sync`` to
                                                              ``u_corr.ring[250][7]``
crossing bound          1.988    13     5.077  0.063  0.449   ``u_ring.rc_wr_addr[2]`` to
                                                              ``u_corr.ring[249][5]``
port                    2.074    2      1.526  0.080  0.038   ``u_dwell.dwell_busy`` to ``dwell_busy``
SRAM inputs             none                                  no endpoint within 2.5 ns
======================  =======  =====  =====  =====  ======  ============================================

The known risks of the Plan stood as follows (reference / floating /
grounded, ns).

=========================================  ======  ========  ========
Risk                                       Ref.    Floating  Grounded
=========================================  ======  ========  ========
correlator segment, ``u_corr.ring`` to     0.258   -0.037    -0.052
the lanes' accumulators
butterfly multiply (``u_fft.u_cmul``       0.470   0.325     0.374
and its operands)
sorter insertion (into ``u_sorter``)       0.647   0.390     0.459
512x64 read                                0.366   0.389     0.363
core reset recovery                        1.406   1.192     1.212
=========================================  ======  ========  ========

Diagnosis
---------

The failing class is logic inside the correlator, not wire or skew. The
segment register ``u_corr.ring[1][2]`` feeds every lane through single-drive
inverters, which drive 49 to 63 fF with 0.3 to 0.36 ns slews (1.1 ns for the
first three stages), and one carry net in the accumulator's adder carries
0.10 pF (0.47 ns). R6 was built and repaired for 8.333 ns, where this path
had 0.9 ns to spare, so the repair never sized it. The fill costs it 0.13 ns
(router's extraction, bare to floating), which the routed ECO did not keep in
hand. Sizing and buffering are the fix, so the layout is now built for the
grade: the flow reads the functional constraints at 7.692 ns
(``LAYOUT_CORE_PERIOD``), and the routed ECO keeps 3% of the period in hand
for the fill (``-fill_share 0.03``, 0.23 ns) and holds every data output to
80% of its capacitance limit. No RTL change, duplication or useful skew was
needed: the 512x64 read has 0.39 ns, its clock stays on the tree, and the
clock gate enable class loses 0.6 to 0.7 ns to skew by design (the gate is
clocked at its branch, ahead of the registers) but still meets.

The two FFT output nets over their limit with fill are flop outputs
(``u_est.u_fft.out_bottom[10]`` and ``[15]``, ``sg13g2_sdfrbpq_1``) with six
loads each: the FFT's ``even_bottom`` and ``pending_data`` registers 234 um
south beside the second bank, the estimator's ``hold_k64`` and two gates
200 um east, and one scan input. The net spans 219 by 272 um and carries
0.27 pF of the router's extraction without fill, 0.305 pF with the floating
and 0.330 pF with the grounded fill, against 0.300 pF. The ECO's capacitance
margin now buffers such nets.

R7, built for the grade
------------------------

The same table on the layout built for the grade (R7, the layout of release 1.3):

==========================  ======  ========  ========
Class                       Ref.    Floating  Grounded
==========================  ======  ========  ========
register to register        0.421   0.164     0.080
in unit (``u_corr``)
register to register        0.591   0.459     0.558
between units
SRAM read 512x64            0.463   0.479     0.483
SRAM read, other            1.138   1.147     1.120
clock gate enable           1.475   1.367     1.372
reset recovery              2.113   1.880     1.860
crossing bound              over    2.224     1.955
                            2.5
port                        2.346   2.217     2.123
==========================  ======  ========  ========

Nothing fails at 7.692 ns with either fill model. Three correlator endpoints
stay within 0.1 ns with the grounded bound only. The known risks moved to
0.421 / 0.164 / 0.080 (segment), 0.514 / 0.360 / 0.426 (butterfly),
0.739 / 0.504 / 0.567 (sorter), 0.463 / 0.479 / 0.483 (512x64 read) and
2.113 / 1.880 / 1.860 ns (reset recovery). The 120 MHz figures of R7 at the
slow corner: setup 1.062 ns without fill, 0.805 floating, 0.721 grounded.
