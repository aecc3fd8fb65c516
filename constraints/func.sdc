# Moers-DMS functional mode

# Clocks
# The core clock runs at 120 MHz. The 130 MHz speed grade is timed from this
# same file with CORE_PERIOD set to 7.692.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set smp_period 32.552
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Setup uncertainty is 3% of each period, and never below the specification's
# 0.25 ns on the core clock, which also binds at the faster grade.
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.977 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# The root gates stay under their own enables and every reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# Shift never happens in this mode, so the scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Neighbouring blocks drive our inputs through a buf_4 class cell. Each output
# sees one input pin of the next block and about 100 um of wire, about 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Sample interface
set smp_edge [at_mean_arrival smp_clk]
set sample_inputs [get_ports {fe_valid fe_i[*] fe_q[*]}]
set_input_delay {*}$smp_edge -max 13.0 $sample_inputs
set_input_delay {*}$smp_edge -min 1.0 $sample_inputs

# Control ring
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ctl_in_data[*] ctl_in_frame}]
set ring_outputs [get_ports {ctl_out_data[*] ctl_out_frame}]
set_input_delay {*}$ring_edge -max 25.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 25.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# Dwell control and status
set core_edge [at_mean_arrival core_clk]
set dwell_inputs [get_ports {dwell_start dwell_abort}]
set dwell_outputs [get_ports {dwell_busy dwell_done dwell_cells[*] dwell_error}]
set_input_delay {*}$core_edge -max 3.3 $dwell_inputs
set_input_delay {*}$core_edge -min 0.0 $dwell_inputs
set_output_delay {*}$core_edge -max 3.8 $dwell_outputs
set_output_delay {*}$core_edge -min 0.0 $dwell_outputs

# Scan ports
# Chains 0 to 7 run on the core clock, chain 8 on the sample clock and chain 9
# on the ring clock. Nothing reads them in this mode, so they take almost no
# budget from the functional period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge 0.0 $core_scan_inputs
set_output_delay {*}$core_edge 1.0 $core_scan_outputs
set_input_delay {*}$smp_edge 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$smp_edge 1.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_edge 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_edge 1.0 [get_ports {scan_out[9]}]

# Scan data
# With scan_en at 0 no flop captures its scan input, but the cells' setup
# check on SCD does not follow the enable. The floorplan check of the placed
# design proves that every scan flop's SCE hangs on scan_en through buffers
# and inverter pairs alone, and that this file holds scan_en at 0. The scan
# paths are timed in the shift mode instead.
set_false_path -to [get_pins -hierarchical */SCD]

# Chip reset
# rst_n is asynchronous and only reaches the reset synchronizers here. The
# input delay only names a clock for the port; the maximum delay bounds its
# wire to one core period and leaves recovery to the synchronizer.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless for an asynchronous assertion.
set_false_path -hold -from [get_ports rst_n]

# Crossings
# Every crossing goes through a two-flop synchronizer or is held data qualified
# by one. The bound is the faster clock's period, so a Gray pointer changes at
# most one bit within a sampling period and held data settles before its
# qualifier is seen. Each bound starts only at the registers that launch the
# crossing, so rst_n, whose input delay names core_clk, keeps its own bound
# above, and any other path between the clocks is timed and shows.

set smp_to_core [get_cells {u_xbuf.wr_gray* u_agc.agc_hold_ack* u_agc.gain_held*}]
# Buffer write pointer, gain hold acknowledge and the held gain from the sample
# side to the core.
set_max_delay $core_period -ignore_clock_latency -from $smp_to_core -to [get_clocks core_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $smp_to_core -to [get_clocks core_clk]

set core_to_smp [get_cells {u_xbuf.rd_gray* u_xbuf.read_alive* u_dwell.agc_hold_req*}]
# Buffer read pointer, read side release and the gain hold request from the
# core to the sample side.
set_max_delay $core_period -ignore_clock_latency -from $core_to_smp -to [get_clocks smp_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $core_to_smp -to [get_clocks smp_clk]

set ring_to_core [get_cells {u_ring.rc_wr_tgl* u_ring.rc_wr_addr* u_ring.rc_wr_data* u_ring.rc_snap_tgl*
                             u_ring.rc_res_ack_tgl* u_ring.rc_release_tgl* u_ring.core_stop_req* u_ring.core_soft_reset*}]
# Ring writes with their held address and data, snapshot, result and release
# toggles, the stop request and the soft reset into the core.
set_max_delay $core_period -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

set core_to_ring [get_cells {u_dwell.cr_wr_ack_tgl* u_dwell.cr_snap_ack_tgl* u_dwell.cr_res_tgl* u_dwell.cr_bank_tgl*
                             u_dwell.cr_snap_* u_dwell.cr_bank* u_dwell.aborted* u_dwell.cells* u_dwell.dwell_count*
                             u_dwell.gain* u_dwell.overflow* u_dwell.pruned* u_dwell.est_counter*
                             u_sorter.u_low.code* u_sorter.u_low.lag* u_sorter.u_low.mag* u_sorter.u_low.valid*
                             u_clkrst.core_enable* u_clkrst.core_live*}]
# Acknowledge, result and bank toggles, the snapshots, dwell results and sorter
# entries they qualify, and the core's gate state, from the core to the ring.
set_max_delay $core_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

set ring_to_smp [get_cells {u_ring.rs_wr_tgl* u_ring.rs_wr_addr* u_ring.rs_wr_data* u_ring.rs_snap_tgl*
                            u_ring.smp_stop_req* u_ring.smp_soft_reset*}]
# Ring writes with their held address and data, the snapshot toggle, the stop
# request and the soft reset into the sample side.
set_max_delay $smp_period -ignore_clock_latency -from $ring_to_smp -to [get_clocks smp_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $ring_to_smp -to [get_clocks smp_clk]

set smp_to_ring [get_cells {u_regs_smp.sr_snap_count* u_regs_smp.sr_snap_ack_tgl* u_regs_smp.sr_wr_ack_tgl*
                            u_clkrst.smp_enable* u_clkrst.smp_live*}]
# Acknowledge toggles, the snapshots they qualify and the sample side's gate
# state, from the sample side to the ring.
set_max_delay $smp_period -ignore_clock_latency -from $smp_to_ring -to [get_clocks ring_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $smp_to_ring -to [get_clocks ring_clk]
