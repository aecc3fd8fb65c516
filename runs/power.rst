Power by unit and register load shares of R4
=============================================

Before local clock gates go in, we measured where the power of R4 (the routed
layout of release 1.0) goes and how often each register bank loads. The power
figures are at the typical corner (1.2 V, 25 C) and rest on the typical
Liberty of the cells and the SRAMs, so they are estimates. All of it was
measured on R4 as signed off, with the sign-off's netlist, DEF and typical
parasitics.

Power by group and unit on the workload
---------------------------------------

``make power-units`` reads the sign-off's power of every instance on the
testbench's ``workload`` run (942 us, boot with both code loads and one dwell
of eight cells and four passes with a 300-lag search) and sums it by group and
by unit (``tests/power/unit_power.py``). Registers and SRAMs go to their unit
by instance name, the unit being the first scope below the top, and inside the
estimator the second scope for the FFT, the Gram unit and the divider. The
clock network is every cell on a path from a clock port to a register or SRAM
clock pin, found by connectivity in the routed netlist, plus the tree's dummy
loads. Each of its cells is shared out over the units in proportion to the
register and SRAM clock pins below it, so the root gate and the trunk are
split by sink count. A combinational cell goes to the units of the registers,
SRAM pins and ports that its output cone reaches, each sink pin of each cell
on the way weighing the same. Fill, decap and antenna cells, which only the
DEF holds, are listed as physical cells. The group sums match the sign-off's
report exactly.

=============  =====  ======
Group          mW     Share
=============  =====  ======
registers      63.14  64.5%
clock network  30.87  31.5%
combinational  2.75   2.8%
SRAMs          1.20   1.2%
total          97.97  100.0%
=============  =====  ======

============  ================
Clock domain  Clock network mW
============  ================
core          30.01
ring          0.47
sample        0.39
============  ================

=================  =====  ============  ================  ================  ========  ========  =====
Unit               Flops  registers mW  clock network mW  combinational mW  SRAMs mW  Total mW  Share
=================  =====  ============  ================  ================  ========  ========  =====
u_corr             6808   33.59         15.94             0.91                        50.45     51.5%
u_est.u_fft        1422   7.84          3.48              1.25              1.05      13.61     13.9%
u_est              1603   7.60          3.93              0.37              0.15      12.05     12.3%
u_est.u_gram       888    4.22          2.22              0.06                        6.50      6.6%
u_sorter           705    3.38          1.78              0.03                        5.20      5.3%
u_dwell            666    3.34          1.67              0.01                        5.02      5.1%
u_xbuf             298    0.92          0.64              0.00              0.00      1.57      1.6%
u_ring             1120   0.96          0.45              0.03                        1.43      1.5%
u_capture          133    0.63          0.34              0.00              0.00      0.98      1.0%
u_est.u_recip_div  47     0.24          0.11              0.00                        0.35      0.4%
u_regs_smp         154    0.20          0.13              0.00                        0.33      0.3%
u_agc              94     0.11          0.09              0.00                        0.20      0.2%
u_clkrst           26     0.06          0.06              0.00                        0.12      0.1%
physical cells                                            0.09                        0.09      0.1%
u_resp             32     0.03          0.03              0.00              0.00      0.07      0.1%
ports                                                     0.01                        0.01      0.0%
not attributed                                            0.00                        0.00      0.0%
=================  =====  ============  ================  ================  ========  ========  =====

The registers take 64% and the clock network 32%, while the logic and the
SRAMs together take 4%. Almost all of the register power is the internal power
of the flops' clock pins, which is spent whether or not the data change. With
the bank load shares of the next section, a core flop whose bank changes in
under 5% of the workload's cycles draws 4.74 uW on average, against 5.31 uW for
a busier one:

======  ===============  =====  =====  =========
Domain  Bank load share  Flops  mW     uW a flop
======  ===============  =====  =====  =========
core    5% or more       4816   25.55  5.31
core    under 5%         7619   36.10  4.74
ring    5% or more       28     0.04   1.34
ring    under 5%         1134   0.96   0.85
sample  5% or more       3      0.00   1.50
sample  under 5%         396    0.50   1.25
======  ===============  =====  =====  =========

The correlator alone takes half of the block, 50.5 mW, because it holds 6,808
of the 12,435 core flops.

Register bank load shares
-------------------------

A bank is a register variable of the RTL, found from the flop names of the
synthesized netlist with the bit indices of the last name stripped (for
example ``u_corr.window[3][7]`` belongs to ``u_corr.window``). Its domain comes
from tracing each flop's clock pin back to a clock port. ``make bank-loads``
generates a monitor that wraps the bench and takes the value of every bank at
each falling edge of its domain's port clock, in the simulator with the SRAM
and clock gate models of the bench. It counts the cycles after which at least
one bit of the bank holds a new value. A load that writes the value already
held is not seen, so each share is a lower bound of the cycles in which the
bank loads. The workload share is over the whole run (113,037 core, 28,940
sample and 18,840 ring cycles). The default dwell share is over the dwell
alone, from the accepted ``dwell_start`` to ``dwell_done`` (971,084 core,
248,618 sample and 161,861 ring cycles), and its run is described below.

Per unit, the mean share is weighted by bits, and the quiet flops are those of
banks that change in under 5% of the cycles.

=================  =====  =============  =================  ==================  ======================
Unit               Flops  Workload mean  Workload under 5%  Default dwell mean  Default dwell under 5%
=================  =====  =============  =================  ==================  ======================
u_agc              94     1.6            92                 5.4                 36
u_capture          133    0.18           133                0.23                133
u_clkrst           26     0.00           26                 0.00                26
u_corr             6808   4.8            3785               20.8                3047
u_dwell            666    2.3            634                0.48                634
u_est              1603   5.9            1236               4.1                 1526
u_est.u_fft        1422   27.5           28                 3.2                 1422
u_est.u_gram       888    1.5            888                0.18                888
u_est.u_recip_div  47     0.20           47                 0.02                47
u_regs_smp         154    0.00           154                0.00                154
u_resp             32     0.68           32                 0.00                32
u_ring             1120   2.3            1092               2.1                 1096
u_sorter           705    0.08           705                0.02                705
u_xbuf             298    1.2            297                3.8                 189
=================  =====  =============  =================  ==================  ======================

Every bank of 8 bits or more is listed below, and smaller ones are summed per
unit with their bit-weighted mean share. Enable tells how synthesis mapped the
bank: yes when every flop has a hold path (an enable), no when it takes its
data input every cycle, or the number of bits with an enable. The 32 code
accumulators of the correlator (``u_corr.g_acc[*].value``) are one row, with
the share of cycles in which any of them changes. Each of them alone changes
in 8.5% of the workload's cycles and 42.0 to 42.1% of the default dwell's, so
they move almost in step. The complete counts
are in ``build/power/banks/loads.csv``.

=======================================  ======  ====  ======  ========  =============
Bank                                     Domain  Bits  Enable  Workload  Default dwell
=======================================  ======  ====  ======  ========  =============
u_agc.wr_data                            sample  32    no      2.5       8.3
u_agc.count                              sample  14    yes     0.11      0.45
u_agc.i_q                                sample  12    no      2.5       8.3
u_agc.peak                               sample  12    yes     0.02      0.00
u_agc.q_q                                sample  12    no      2.5       8.3
u_agc, 8 banks under 8 bits                      12            0.84      2.8
u_capture.u_mid.rdata                    core    32    no      0.11      0.01
u_capture.write_data                     core    32    yes     0.23      0.03
u_capture.dividend                       core    15    yes     0.01      0.00
u_capture.remainder                      core    15    yes     0.01      0.00
u_capture.phase                          core    14    yes     0.61      2.0
u_capture.address                        core    8     yes     0.23      0.03
u_capture.write_address                  core    8     yes     0.23      0.03
u_capture, 6 banks under 8 bits                  9             0.06      0.01
u_clkrst, 26 banks under 8 bits                  26            0.00      0.00
u_corr.ring                              core    2048  yes     10.3      42.2
u_corr.window                            core    2032  yes     0.38      1.3
u_corr.bank                              core    960   yes     0.27      1.3
u_corr.g_acc[*].value (32)               core    960   yes     8.5       42.2
u_corr.segment_current                   core    512   yes     2.1       10.5
u_corr.u_mag_high.square_im              core    26    no      4.3       20.9
u_corr.u_mag_high.square_re              core    26    no      4.3       20.9
u_corr.u_mag_low.square_im               core    26    no      4.3       20.9
u_corr.u_mag_low.square_re               core    26    no      4.3       20.9
u_corr.u_mag_high.out_mag                core    24    no      4.5       22.0
u_corr.u_mag_low.out_mag                 core    24    no      4.5       22.0
u_corr.count                             core    15    yes     0.38      1.3
u_corr.lag_current                       core    14    yes     0.38      1.3
u_corr.res_lag                           core    14    yes     0.27      1.3
u_corr.u_mag_high.abs_im                 core    14    no      4.3       20.9
u_corr.u_mag_high.abs_re                 core    14    no      4.3       20.9
u_corr.u_mag_low.abs_im                  core    14    no      4.3       20.9
u_corr.u_mag_low.abs_re                  core    14    no      4.3       20.9
u_corr.pair_base                         core    9     yes     10.3      42.2
u_corr, 18 banks under 8 bits                    36            3.8       17.4
u_dwell.est_code                         core    56    yes     0.00      0.00
u_dwell.bank_count                       core    32    yes     0.00      0.00
u_dwell.cr_snap_banks                    core    32    yes     0.00      0.00
u_dwell.cr_snap_delivered                core    32    yes     0.00      0.00
u_dwell.cr_snap_flushed                  core    32    yes     0.00      0.00
u_dwell.cr_snap_searched                 core    32    yes     0.00      0.00
u_dwell.cr_snap_writes                   core    32    yes     0.00      0.00
u_dwell.est_counter                      core    32    yes     46.8      5.4
u_dwell.mid_k0                           core    32    yes     0.00      0.00
u_dwell.mid_k1                           core    32    yes     0.00      0.00
u_dwell.searched                         core    32    yes     0.38      1.3
u_dwell.smp_data                         core    32    yes     0.64      2.1
u_dwell.write_count                      core    32    yes     0.18      0.00
u_dwell.detect                           core    24    yes     0.00      0.00
u_dwell.cfg_prune                        core    16    yes     0.00      0.00
u_dwell.needed                           core    15    yes     0.00      0.00
u_dwell.requested                        core    15    yes     0.38      1.3
u_dwell.cap_offset                       core    14    yes     0.00      0.00
u_dwell.search_len                       core    14    yes     0.00      0.00
u_dwell.subframe_len                     core    14    yes     0.00      0.00
u_dwell.cr_snap_high_water               core    9     yes     0.00      0.00
u_dwell.dwell_count                      core    8     yes     0.00      0.00
u_dwell.pruned                           core    8     yes     0.00      0.00
u_dwell, 60 banks under 8 bits                   89            0.06      0.14
u_est.code_reg                           core    128   yes     0.92      0.11
u_est.mismatch                           core    120   yes     0.91      0.11
u_est.cell_log                           core    112   yes     0.00      0.00
u_est.spec_wdata                         core    64    yes     0.45      0.05
u_est.u_codes.rdata                      core    64    no      0.01      0.00
u_est.u_spec.rdata                       core    64    no      7.2       0.84
u_est.codes                              core    56    yes     0.00      0.00
u_est.energy                             core    36    yes     0.00      0.00
u_est.mac_im                             core    36    yes     7.2       0.84
u_est.mac_re                             core    36    yes     7.1       0.84
u_est.codes_word                         core    32    yes     0.11      0.00
u_est.delta                              core    32    yes     0.45      0.05
u_est.h_new                              core    32    yes     0.45      0.05
u_est.h_old                              core    32    yes     0.34      0.04
u_est.hold_k                             core    32    yes     1.9       0.22
u_est.hold_k64                           core    32    yes     1.8       0.21
u_est.push_a                             core    32    yes     5.7       0.66
u_est.push_b                             core    32    yes     14.7      1.7
u_est.push_w                             core    32    yes     14.4      1.7
u_est.resid_wdata                        core    32    yes     4.2       0.49
u_est.resp_wdata                         core    32    yes     0.11      0.01
u_est.row_l_d                            core    32    no      99.5      99.9
u_est.row_r_d                            core    32    no      50.0      50.0
u_est.stage0_value                       core    32    yes     0.45      0.05
u_est.t_hold                             core    32    yes     3.6       0.42
u_est.u_recip.rdata                      core    32    no      5.1       0.60
u_est.u_resid.rdata                      core    32    no      4.1       0.48
u_est.z_k                                core    32    yes     1.8       0.21
u_est.z_k64                              core    32    yes     1.8       0.21
u_est.prune                              core    16    yes     0.00      0.00
u_est.recip_value                        core    16    yes     0.51      0.06
u_est.log_max                            core    14    yes     0.00      0.00
u_est.tick                               core    10    no      99.5      99.9
u_est.recip_addr                         core    9     yes     5.6       0.65
u_est.spec_addr                          core    9     yes     7.7       0.90
u_est.active                             core    8     yes     0.00      0.00
u_est.addback                            core    8     yes     0.00      0.00
u_est.cell_zero                          core    8     yes     0.00      0.00
u_est.codes_addr                         core    8     yes     0.07      0.00
u_est.est_pruned                         core    8     yes     0.00      0.00
u_est.mid_rd_addr                        core    8     yes     0.11      0.01
u_est.pruned                             core    8     yes     0.00      0.00
u_est.resid_addr                         core    8     yes     8.4       0.98
u_est.resp_addr                          core    8     yes     0.11      0.01
u_est.row_read_d                         core    8     no      0.45      0.05
u_est, 61 banks under 8 bits                     125           2.6       2.4
u_est.u_fft.bank_wdata                   core    128   yes     26.6      3.1
u_est.u_fft.mult_a                       core    64    no      32.4      3.8
u_est.u_fft.pair_data                    core    64    no      36.4      4.2
u_est.u_fft.pending_data                 core    64    yes     25.8      3.0
u_est.u_fft.u_fft0.rdata                 core    64    no      15.6      1.8
u_est.u_fft.u_fft1.rdata                 core    64    no      15.6      1.8
u_est.u_fft.a_im_rounded                 core    37    no      28.4      3.3
u_est.u_fft.a_re_rounded                 core    37    no      29.2      3.4
u_est.u_fft.mult_tag                     core    36    no      34.9      4.1
u_est.u_fft.read_tag                     core    36    no      25.3      2.9
u_est.u_fft.u_cmul.pi                    core    35    no      34.8      4.0
u_est.u_fft.u_cmul.pr                    core    35    no      35.1      4.1
u_est.u_fft.u_cmul.u_k1.p                core    33    no      33.0      3.8
u_est.u_fft.u_cmul.u_k2.p                core    33    no      34.0      4.0
u_est.u_fft.u_cmul.u_k3.p                core    33    no      33.2      3.9
u_est.u_fft.even_bottom                  core    32    yes     12.1      1.4
u_est.u_fft.even_top                     core    32    yes     12.1      1.4
u_est.u_fft.op_a                         core    32    no      29.8      3.5
u_est.u_fft.out_bottom                   core    32    no      38.2      4.5
u_est.u_fft.out_top                      core    32    no      38.2      4.5
u_est.u_fft.twiddle_q                    core    32    no      6.3       0.73
u_est.u_fft.sum_bot_im                   core    27    no      38.2      4.5
u_est.u_fft.sum_bot_re                   core    27    no      38.9      4.5
u_est.u_fft.sum_top_im                   core    27    no      38.2      4.5
u_est.u_fft.sum_top_re                   core    27    no      38.9      4.5
u_est.u_fft.u_cmul.u_k1.low              core    26    no      28.4      3.3
u_est.u_fft.u_cmul.u_k2.low              core    26    no      32.9      3.8
u_est.u_fft.u_cmul.u_k3.low              core    26    no      32.9      3.8
u_est.u_fft.u_cmul.u_k1.high             core    25    no      32.8      3.8
u_est.u_fft.u_cmul.u_k2.high             core    25    no      23.6      2.9
u_est.u_fft.u_cmul.u_k3.high             core    25    no      22.5      2.8
u_est.u_fft.op_diff_w                    core    17    no      21.0      2.4
u_est.u_fft.op_sum_b                     core    17    no      35.1      4.1
u_est.u_fft.op_sum_w                     core    17    no      21.0      2.5
u_est.u_fft.op_bi                        core    16    no      34.1      4.0
u_est.u_fft.op_br                        core    16    no      34.8      4.1
u_est.u_fft.op_c                         core    16    no      21.0      2.4
u_est.u_fft.bank_addr                    core    12    yes     39.0      4.5
u_est.u_fft.op_tag                       core    12    no      29.3      3.4
u_est.u_fft.read_exponent                core    12    no      9.9       1.2
u_est.u_fft.sum_tag                      core    12    no      29.3      3.4
u_est.u_fft, 26 banks under 8 bits               59            11.2      1.3
u_est.u_gram.y                           core    240   yes     0.83      0.09
u_est.u_gram.rho                         core    135   yes     0.01      0.00
u_est.u_gram.lane_tag                    core    72    no      4.6       0.54
u_est.u_gram.base_d                      core    48    no      2.6       0.30
u_est.u_gram.gacc                        core    36    yes     1.8       0.20
u_est.u_gram.u_lane0.p                   core    32    no      4.0       0.46
u_est.u_gram.post_in                     core    30    no      3.8       0.44
u_est.u_gram.u_lane0.low                 core    25    no      3.8       0.44
u_est.u_gram.u_lane0.high                core    24    no      3.8       0.43
u_est.u_gram.alpha                       core    16    yes     0.11      0.01
u_est.u_gram.beta                        core    16    yes     0.10      0.01
u_est.u_gram.fill_value                  core    16    yes     0.51      0.06
u_est.u_gram.gamma                       core    16    yes     0.01      0.00
u_est.u_gram.lane_base_q                 core    16    no      1.7       0.20
u_est.u_gram.lane_x0_q                   core    16    no      3.3       0.38
u_est.u_gram.lane_y0_q                   core    16    no      4.0       0.46
u_est.u_gram.num                         core    16    yes     0.11      0.01
u_est.u_gram.omb                         core    16    yes     0.10      0.01
u_est.u_gram.rb                          core    16    yes     0.05      0.01
u_est.u_gram.s16                         core    16    yes     0.51      0.06
u_est.u_gram.post_index                  core    8     no      1.5       0.18
u_est.u_gram.s16_index                   core    8     yes     0.51      0.06
u_est.u_gram, 19 banks under 8 bits              54            0.77      0.09
u_est.u_recip_div.recip_out              core    16    no      0.21      0.02
u_est.u_recip_div.log_out                core    14    no      0.21      0.02
u_est.u_recip_div, 7 banks under 8 bits          17            0.19      0.02
u_regs_smp.sr_snap_count                 sample  96    yes     0.00      0.00
u_regs_smp.writes                        sample  32    yes     0.01      0.00
u_regs_smp.agc_block                     sample  14    yes     0.00      0.00
u_regs_smp, 8 banks under 8 bits                 12            0.01      0.00
u_resp.b_rdata                           ring    32    no      0.68      0.00
u_ring.entry                             ring    512   yes     0.01      0.00
u_ring.counter_copy                      ring    288   yes     0.01      0.00
u_ring.est_cycles                        ring    32    yes     0.01      0.00
u_ring.rc_wr_data                        ring    32    yes     1.0       0.00
u_ring.result                            ring    32    yes     0.01      0.00
u_ring.u_frame.read_word                 ring    32    yes     0.24      0.00
u_ring.u_frame.data_high                 ring    24    yes     3.1       0.00
u_ring.core_count                        ring    16    yes     1.1       0.00
u_ring.smp_count                         ring    16    yes     0.01      0.00
u_ring.rc_wr_addr                        ring    14    yes     1.1       0.00
u_ring.rs_wr_addr                        ring    14    yes     0.01      0.00
u_ring.rs_wr_data                        ring    14    yes     0.01      0.00
u_ring.u_frame.write_addr                ring    14    yes     2.0       0.00
u_ring.u_frame.ctl_out_data              ring    8     no      98.8      99.6
u_ring.u_frame.in_data                   ring    8     no      95.1      99.6
u_ring.u_frame.mid_data                  ring    8     no      96.4      99.6
u_ring, 41 banks under 8 bits                    56            1.9       0.00
u_sorter.u_high.mag                      core    192   yes     0.10      0.02
u_sorter.u_low.mag                       core    192   yes     0.07      0.02
u_sorter.u_high.lag                      core    112   yes     0.10      0.02
u_sorter.u_low.lag                       core    112   yes     0.07      0.02
u_sorter.u_high.code                     core    40    yes     0.10      0.02
u_sorter.u_low.code                      core    40    yes     0.07      0.02
u_sorter.u_high.valid                    core    8     yes     0.01      0.00
u_sorter.u_low.valid                     core    8     yes     0.01      0.00
u_sorter, 1 banks under 8 bits                   1             0.00      0.00
u_xbuf.accepted                          sample  32    yes     2.5       8.3
u_xbuf.delivered                         core    32    yes     0.64      2.1
u_xbuf.flushed                           core    32    yes     0.00      0.00
u_xbuf.ram_wdata                         sample  32    no      2.5       8.3
u_xbuf.refused                           sample  32    yes     0.00      0.00
u_xbuf.u_xbuf.b_rdata                    core    32    no      0.64      2.1
u_xbuf.flush_target                      core    9     yes     0.00      0.00
u_xbuf.high_water                        core    9     yes     0.00      0.00
u_xbuf.rd_gray                           core    9     no      0.64      2.1
u_xbuf.rd_ptr                            core    9     yes     0.64      2.1
u_xbuf.u_rd_gray_sync.meta               sample  9     no      2.5       8.3
u_xbuf.u_rd_gray_sync.q                  sample  9     no      2.5       8.3
u_xbuf.u_wr_gray_sync.meta               core    9     no      0.64      2.1
u_xbuf.u_wr_gray_sync.q                  core    9     no      0.64      2.1
u_xbuf.wr_gray                           sample  9     no      2.5       8.3
u_xbuf.wr_ptr                            sample  9     yes     2.5       8.3
u_xbuf.ram_waddr                         sample  8     no      2.5       8.3
u_xbuf, 8 banks under 8 bits                     8             1.1       3.7
=======================================  ======  ====  ======  ========  =============

The correlator's largest banks are of two kinds. The code store
(``u_corr.ring``, 2,048 bits) and the accumulators change in 32 of every 46.9
cycles while the search runs, 42% of the default dwell, and rest during the
capture wait and the estimate. The sample window (``u_corr.window``, 2,032
bits) and the result bank (``u_corr.bank``, 960 bits) change once a sample,
in 1.3% of the default dwell's cycles. The configuration and snapshot registers of ``u_dwell``,
``u_regs_smp`` and ``u_ring`` and the sorter's lists hardly ever change. The
FFT's pipeline registers are busy in the workload (27% on average), which is
mostly estimate, but change in 3% of a default dwell. The ring node's byte
registers change in almost every ring cycle because the bench sends random idle
bytes, which a real ring need not do.

Power of a default dwell
------------------------

The default dwell runs in a bench of its own, ``tests/power/default_dwell_tb.sv``,
which uses the testbench's ring host and dwell port unchanged. It boots the
block over the ring as the testbench does (chip reset, ID, the reset bits of
STATE) and loads all 32 SYNC-DL codes and all 128 basic midamble codes. Every
configuration register keeps its reset value: a search of 12,800 lags, a
subframe of 12,800 samples, a capture offset of 11,744, four passes, at most
eight cells, no pruning or detection threshold and the free-running AGC with
blocks of 12,800 samples. The samples come from the reference model
(``tests/power/default_dwell.py``), with random codes as in the testbench's
cases and eight cells. The strongest cell sits at lag 7,582, so that the
capture waits half a subframe after the search, which is the mean over all
lags. A sample arrives every 12 ``smp_clk`` cycles (2.56 Msps), and noise
follows the captured midamble so that the front end keeps running during the
estimate. The dwell starts at 500 us, 175 us after the boot ends, and takes
8.093 ms: 12,926 samples of search (5.05 ms), 6,400 samples of wait (2.50 ms),
256 captured samples and an estimate of 52,906 cycles (0.44 ms). In the RTL
run the bench then reads RESULT, the eight entries and all 128 response taps,
and they match the model. The bench fails when one expected word is changed,
and when the boot ends after the dwell's start time.

``make power-dwell`` follows the sign-off's method. The routed netlist of R4
runs the same bench in the simulator's compiled form with the kit's cell and
SRAM models, in two states from a random start, and writes the activity of
every net from the start of the dwell to ``dwell_done`` into a SAIF file. The
gate-level run ends with the same eight cells at the same time as the RTL run
(8,593,023.6 ns). OpenROAD then reads the routed DEF, the typical Liberty of
cells and SRAMs, the sign-off's typical parasitics and the SAIF file, which
annotates all 315,961 pins, and reports the power of every instance, which
``tests/power/unit_power.py`` sums as above.

We checked the method on the workload first (``make power-workload``). It
gives 97.23 mW against the sign-off's 97.97 mW, 0.76% lower. Clock network,
combinational logic and SRAMs agree within 0.02 mW, and the switching power
is the same 17.28 mW. The whole difference, 0.74 mW, is internal power of the
flops, on average 0.05 uW a flop with a spread of 1.3 uW either way. The
flops' internal power depends on the state that they hold, and flops and SRAM
words that the run never writes keep their random start values, which differ
between the two simulators.

=============  ========  ========  =============
Group (mW)     Sign-off  Workload  Default dwell
=============  ========  ========  =============
registers      63.14     62.40     64.65
clock network  30.87     30.87     30.87
combinational  2.75      2.77      4.65
SRAMs          1.20      1.19      0.06
total          97.97     97.23     100.23
internal       80.59     79.84     81.14
switching      17.28     17.28     18.98
leakage        0.11      0.11      0.11
=============  ========  ========  =============

Over the default dwell the block draws 100.2 mW, so a dwell takes about
0.81 mJ. The search makes the difference to the workload: the correlator goes
from 50.1 to 55.3 mW, of which 4.1 mW is now its logic, while the FFT drops from
13.5 to 10.9 mW and the SRAMs from 1.19 to 0.06 mW, because the estimate is only
5% of the dwell. The clock network does not change at all, since the root
gates stay open through the whole dwell.

=================  =====  ============  ================  ================  ========  ========  =====
Unit               Flops  registers mW  clock network mW  combinational mW  SRAMs mW  Total mW  Share
=================  =====  ============  ================  ================  ========  ========  =====
u_corr             6808   35.24         15.94             4.07                        55.25     55.1%
u_est              1603   8.04          3.93              0.18              0.01      12.15     12.1%
u_est.u_fft        1422   7.24          3.48              0.15              0.04      10.91     10.9%
u_est.u_gram       888    4.52          2.22              0.01                        6.75      6.7%
u_dwell            666    3.35          1.67              0.01                        5.03      5.0%
u_sorter           705    3.14          1.78              0.10                        5.02      5.0%
u_xbuf             298    0.88          0.64              0.01              0.01      1.55      1.5%
u_ring             1120   0.98          0.45              0.03                        1.45      1.4%
u_capture          133    0.61          0.34              0.00              0.00      0.95      0.9%
u_est.u_recip_div  47     0.24          0.11              0.00                        0.35      0.4%
u_regs_smp         154    0.20          0.13              0.00                        0.33      0.3%
u_agc              94     0.11          0.09              0.01                        0.21      0.2%
u_clkrst           26     0.06          0.06              0.00                        0.12      0.1%
physical cells                                            0.09                        0.09      0.1%
u_resp             32     0.02          0.03              0.00              0.00      0.06      0.1%
ports                                                     0.01                        0.01      0.0%
not attributed                                            0.00                        0.00      0.0%
=================  =====  ============  ================  ================  ========  ========  =====

Commands and run times
----------------------

The targets are in ``tests/power/power.mk``, which the Makefile includes. The
layout and netlists are variables, so the same targets run again on a later
layout. For R4 they were run as follows, with ``R4`` the sign-off's flow
results, ``SYNTH`` its synthesis folder and ``SO`` its own folder.

.. code-block:: text

   make bank-loads POWER_BANK_NETLIST=$SYNTH/moers_dms.v
   make power-units POWER_INSTANCES=$SO/power/instances.tsv POWER_NETLIST=$R4/6_final.v
   make power-workload POWER_NETLIST=$R4/6_final.v POWER_DEF=$R4/6_final.def \
       POWER_SPEF=$SO/parasitics/typ_1p20V_25C.spef
   make power-dwell POWER_NETLIST=$R4/6_final.v POWER_DEF=$R4/6_final.def \
       POWER_SPEF=$SO/parasitics/typ_1p20V_25C.spef

``power-units`` adds the split of the register power by load share when
``bank-loads`` has run before it. Without ``POWER_SPEF`` the targets extract the typical parasitics from the DEF
with ``flow/parasitics.tcl`` at a scale of 1.0. On R4 that file equals the
sign-off's typical SPEF apart from its date and the spelling of its unit, and
took 32 s.

====================================  =============================================
Target                                Run time
====================================  =============================================
bank-loads                            15 s (RTL runs of 2 s and 9 s)
power-units                           6 s
power-workload                        19 min of gate-level simulation, 45 s of power
power-dwell                           160 min of gate-level simulation, 37 s of power
stimulus of the default dwell         6 s
====================================  =============================================

The gate-level runs took a single thread each. The workload run shared the
machine with the dwell run, and alone it took 13 minutes without the full
trace.

After the local clock gates (run R5)
------------------------------------

The sign-off of R5 (``make signoff`` from a clean checkout, run record
*Sign-off of run R5*) gives 24.19 mW on the same workload with the same
settings (whole run, typical corner, no window), against 97.97 mW on R4.
``make power-units`` on its instance power splits it as follows:

=============  ==========  ==========
Group (mW)     R4          R5
=============  ==========  ==========
registers      63.14       14.12
clock network  30.87       6.56
combinational  2.75        2.32
SRAMs          1.20        1.20
total          97.97       24.19
=============  ==========  ==========

=================  ==========  ==========
Unit (mW)          R4          R5
=================  ==========  ==========
u_corr             50.45       4.61
u_est.u_fft        13.61       8.11
u_est              12.05       3.87
u_est.u_gram       6.50        0.47
u_sorter           5.20        2.62
u_dwell            5.02        2.37
u_xbuf             1.57        0.77
u_ring             1.43        0.35
u_capture          0.98        0.35
others             1.16        0.67
=================  ==========  ==========

The correlator, which the workload keeps idle most of the time, falls by a
factor of eleven. The FFT is now the largest unit, since its pipeline runs
through most of the estimate, which is most of the workload. The lower half
of the sorter stays on the core clock (its entries are named by a crossing),
so the sorter keeps half of its power.

The default dwell, run with ``make power-dwell`` on the gated layout before
the notch pins and the fill were corrected (the same netlist and clock tree
as R5, 80 minutes of gate-level simulation on one thread), draws 30.29 mW
against 100.23 mW on R4. The correlator, busy for most of a default dwell,
keeps the largest share.

=============  ==========  ==========
Group (mW)     R4          gated
=============  ==========  ==========
registers      64.65       19.78
clock network  30.87       7.52
combinational  4.65        2.93
SRAMs          0.06        0.06
total          100.23      30.29
=============  ==========  ==========

=================  ==========  ==========
Unit (mW)          R4          gated
=================  ==========  ==========
u_corr             55.3        18.75
u_sorter           5.0         2.91
u_dwell            5.0         2.43
u_est              12.2        2.07
u_est.u_fft        10.9        1.76
=================  ==========  ==========

Not measured
------------

* Power by phase of the default dwell (search, wait, estimate) was not
  measured, since a run writes one SAIF file over its window.
* The load shares are changes of value, so a bank loaded with its own value is
  not counted, and banks with an enable may be enabled more often.
* The ring's idle bytes are random in both benches, which keeps the ring
  node's byte registers busy.
* Dynamic power of the SRAMs rests on the kit's single internal energy per
  access, and every power figure uses the typical views only.
