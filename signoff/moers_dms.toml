# Moers-DMS sign-off configuration
include = "signoff/moers_dms.limits.toml"
design = "$design_file"
patience = 3

# A copy of a build can be judged while the flow goes on, with
# -D synth_dir=... -D results=...
# The 130 MHz speed grade (signoff/moers_dms_grade.toml) sets core_period,
# and the ECO (signoff/moers_dms_eco.toml) sets design_file to the patched
# copy's description.
[vars]
design_file = "design.json"
synth_dir = "build/synth"
results = "build/flow/results/ihp-sg13g2/moers_dms/base"
core_period = "8.333"

[files]
synth = "$synth_dir/moers_dms.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports beyond the specification's budgets
# Every port, clocks included, is driven by a buf_4 class cell and every
# output sees 10 fF, as the constraints state.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The scan ports carry nothing in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [1.0, 1.0]

# In shift the tester takes 8 ns on each side of the 40 ns period, at the
# scan ports and at rst_n, and the other ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [8.0, 8.0]
output_ns = [8.0, 8.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [8.0, 8.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [1.0, 13.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "dwell_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Decks
# The merged GDS carries our own metal and Activ fill (flow/fill.py), so the
# kit's density rules run with the rest of the deck.
[decks]
density = true

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "*core_soft_reset*", "*smp_soft_reset*"]
modes = ["func"]
reason = "chip reset and the ring's soft resets enter each domain through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester drives every reset from rst_n"

# Crossing buffer, sample side to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_xbuf.wr_gray*", "u_xbuf.rd_gray*", "u_xbuf.read_alive*"]
reason = "Gray-coded buffer pointers and the read side's release, each through a two-flop synchronizer"

# Stop control and its status
[[crossing]]
scheme = "synchroniser"
from = ["*core_stop_req*", "*smp_stop_req*", "*core_enable*", "*smp_enable*", "*core_live*", "*smp_live*"]
reason = "stop requests into the ungated clocks and the gate state back to the ring, as levels"

# Ring writes and snapshots into the core and sample domains
[[crossing]]
scheme = "synchroniser"
from = ["*rc_wr_tgl*", "*rc_snap_tgl*", "*rc_res_ack_tgl*", "*rc_release_tgl*", "*rs_wr_tgl*", "*rs_snap_tgl*"]
reason = "request and acknowledge toggles from the ring"

[[crossing]]
scheme = "qualified"
from = ["*rc_wr_addr*", "*rc_wr_data*", "*rs_wr_addr*", "*rs_wr_data*"]
reason = "write address and data held in the ring until the toggle is acknowledged"

# Status, results and responses to the ring
# The ring clears these synchronizers in the cycle in which its own control
# write or stop state resets their domain, so that clear is decoded from the
# ring's frame registers and the stop state synchronized into the ring.
[[crossing]]
scheme = "synchroniser"
from = ["*cr_wr_ack_tgl*", "*sr_wr_ack_tgl*", "*cr_snap_ack_tgl*", "*sr_snap_ack_tgl*", "*cr_res_tgl*", "*cr_bank_tgl*"]
gated_by = ["u_ring.u_frame.*", "u_ring.ctrl*", "u_ring.core_soft_reset", "u_ring.smp_soft_reset", "u_ring.core_stop_held",
            "u_clkrst.u_core_enable_sync.q", "u_clkrst.u_smp_enable_sync.q", "u_clkrst.u_core_release_sync.q", "u_clkrst.u_smp_release_sync.q"]
reason = "acknowledge, result and bank toggles into the ring, cleared by the ring when it resets their domain"

[[crossing]]
scheme = "qualified"
from = ["*cr_snap_*", "*sr_snap_*"]
reason = "counter snapshots held until the ring has seen their acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_dwell.aborted", "u_dwell.cells", "u_dwell.dwell_count", "u_dwell.gain", "u_dwell.overflow", "u_dwell.pruned",
        "u_dwell.est_counter", "u_sorter.u_low.code", "u_sorter.u_low.lag", "u_sorter.u_low.mag", "u_sorter.u_low.valid"]
reason = "the dwell's results and the sorter's entries stay still from dwell_done until the ring has copied them on the result toggle"

[[crossing]]
scheme = "qualified"
from = ["u_dwell.cr_bank"]
reason = "the number of the finished response bank is held until the ring has seen the bank toggle"

# Gain hold between the core and the sample side
[[crossing]]
scheme = "synchroniser"
from = ["*agc_hold_req*", "*agc_hold_ack*"]
reason = "hold request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_agc.gain_held"]
reason = "the held gain is loaded as the acknowledge rises and stays still while it is high"

# Goals of this release
# Workload power by the sign-off's method, with R4's settings, after the
# local clock gates (the Plan, Power target).
[[goal]]
figure = "power_mw"
max = 60

# The outline of release 1.2, a 2,720 by 1,566 um box with the 480 by 520 um
# notch, sized at 53% starting utilization for the gated netlist (the Plan,
# Outline).
[[goal]]
figure = "die_area_um2"
max = 4259520

# Registers that synthesis removed or changed
# Synthesis drops the Gram registers that nothing reads: y[15], bits 240 to
# 255 of the flattened array, and the six low bits of post_in, which the
# rounding shift discards. The estimator's row pipeline (the row read delays,
# the product sums, tap deltas and energy, and the operands and controls that
# it pushes into the FFT engine) holds the same values as the RTL only in
# states that the estimator reaches: from matching start states the check
# finds next states that differ, while its random runs find none. These 340
# bits are listed, and what they feed rests on the random runs of the bench.
# The check proves every other register of u_est but the multipliers' partial
# products, which it leaves undecided to the random runs, and the equivalence
# proof of the placed netlist covers the whole estimator.
[[retimed]]
registers = ["u_est.u_gram.y[240]", "u_est.u_gram.y[241]", "u_est.u_gram.y[242]",
             "u_est.u_gram.y[243]", "u_est.u_gram.y[244]", "u_est.u_gram.y[245]",
             "u_est.u_gram.y[246]", "u_est.u_gram.y[247]", "u_est.u_gram.y[248]",
             "u_est.u_gram.y[249]", "u_est.u_gram.y[250]", "u_est.u_gram.y[251]",
             "u_est.u_gram.y[252]", "u_est.u_gram.y[253]", "u_est.u_gram.y[254]",
             "u_est.u_gram.y[255]", "u_est.u_gram.post_in[0]", "u_est.u_gram.post_in[1]",
             "u_est.u_gram.post_in[2]", "u_est.u_gram.post_in[3]", "u_est.u_gram.post_in[4]",
             "u_est.u_gram.post_in[5]", "u_est.row_read_d", "u_est.delta_valid", "u_est.delta_row",
             "u_est.delta", "u_est.h_old", "u_est.mac_re", "u_est.mac_im", "u_est.energy",
             "u_est.t_hold", "u_est.push_valid", "u_est.push_write", "u_est.push_shift",
             "u_est.push_conj", "u_est.push_align", "u_est.push_a", "u_est.push_b", "u_est.push_w"]
reason = "synthesis removed u_est.u_gram.y[15] and post_in[5:0], and the row pipeline of u_est agrees with the RTL only in reachable states; the random runs cover these registers and what they feed"

# Planted faults
# Each is a hazard of this design that a check or a bench must catch.
# Gray coding is left to the benches by the crossing check, so the pointer
# faults are caught by the crossing buffer's unit bench.
[[fault]]
patch = "tests/faults/xbuf_binary_write_pointer.patch"
command = "make unit-bench UNIT_BENCH=tests/unit/ctrl/tb_xbuf.f"
says = "write pointer Gray code changed by more than one bit"

[[fault]]
patch = "tests/faults/xbuf_flush_jump.patch"
command = "make unit-bench UNIT_BENCH=tests/unit/ctrl/tb_xbuf.f"
says = "read pointer Gray code changed by more than one bit"

# The crossing check needs no layout, so the patched RTL is synthesized and
# linked unplaced on the outline, in place of the DEF that the run judges.
[[fault]]
patch = "tests/faults/xbuf_single_flop_sync.patch"
build = "make synth linked-def LINKED_DEF=$results/6_final.def"
fails = "crossings:synchroniser/u_xbuf.wr_gray*"

[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/break_scan_chain.py build/flow/results/ihp-sg13g2/moers_dms/base/6_final.v"
command = "make scan-sim"
says = "SCAN FAIL"
needs = ["build/flow/results/ihp-sg13g2/moers_dms/base/6_final.v",
         "build/flow/logs/ihp-sg13g2/moers_dms/base/3_4_place_resized.log"]

[[fault]]
patch = "tests/faults/core_ctl_reset_bypass.patch"
fails = "bench"
