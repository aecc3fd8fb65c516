# Moers-DMS scan shift mode

# Clocks
# The tester shifts all three domains at 25 MHz.
set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name smp_clk -period $shift_period [get_ports smp_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {core_clk smp_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Root gates open and every reset taken from rst_n through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_mode]
# The chains shift on every clock edge.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Same neighbours as in functional mode, a buf_4 class driver and 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set smp_edge [at_mean_arrival smp_clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan ports
# The tester takes 8 ns on each side of the shift period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge 8.0 $core_scan_inputs
set_output_delay {*}$core_edge 8.0 $core_scan_outputs
set_input_delay {*}$smp_edge 8.0 [get_ports {scan_in[8]}]
set_output_delay {*}$smp_edge 8.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_edge 8.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_edge 8.0 [get_ports {scan_out[9]}]

# Chip reset
# Through the bypass rst_n drives every reset pin, so it is timed as an input of
# each domain and recovery and removal close against each shift clock.
set_input_delay {*}$core_edge 8.0 [get_ports rst_n]
set_input_delay {*}$smp_edge 8.0 -add_delay [get_ports rst_n]
set_input_delay {*}$ring_edge 8.0 -add_delay [get_ports rst_n]

# Functional ports
# They keep their functional budgets, so that no path is left without a delay.
set_input_delay {*}$smp_edge -max 13.0 [get_ports {fe_valid fe_i[*] fe_q[*]}]
set_input_delay {*}$smp_edge -min 1.0 [get_ports {fe_valid fe_i[*] fe_q[*]}]
set_input_delay {*}$ring_edge -max 25.0 [get_ports {ctl_in_data[*] ctl_in_frame}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ctl_in_data[*] ctl_in_frame}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {ctl_out_data[*] ctl_out_frame}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ctl_out_data[*] ctl_out_frame}]
set_input_delay {*}$core_edge -max 3.3 [get_ports {dwell_start dwell_abort}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {dwell_start dwell_abort}]
set_output_delay {*}$core_edge -max 3.8 [get_ports {dwell_busy dwell_done dwell_cells[*] dwell_error}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dwell_busy dwell_done dwell_cells[*] dwell_error}]

# Crossings
# Chains never mix domains, so the only paths between the shift clocks are the
# functional crossings and rst_n seen from another domain's launch. The tester
# runs the three clocks from separate trees, so the functional crossings are
# bounded as in functional mode, from the registers that launch them, and are
# not checked for hold. rst_n stays out of these bounds. All three clocks share
# the 40 ns period, so its input delay against one clock is timed at the other
# domains' reset pins as an ordinary path, for recovery and removal.

set smp_to_core [get_cells {u_xbuf.wr_gray* u_agc.agc_hold_ack* u_agc.gain_held*}]
# Sample side to core.
set_max_delay $shift_period -ignore_clock_latency -from $smp_to_core -to [get_clocks core_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $smp_to_core -to [get_clocks core_clk]

set core_to_smp [get_cells {u_xbuf.rd_gray* u_xbuf.read_alive* u_dwell.agc_hold_req*}]
# Core to sample side.
set_max_delay $shift_period -ignore_clock_latency -from $core_to_smp -to [get_clocks smp_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $core_to_smp -to [get_clocks smp_clk]

set ring_to_core [get_cells {u_ring.rc_wr_tgl* u_ring.rc_wr_addr* u_ring.rc_wr_data* u_ring.rc_snap_tgl*
                             u_ring.rc_res_ack_tgl* u_ring.rc_release_tgl* u_ring.core_stop_req* u_ring.core_soft_reset*}]
# Ring to core.
set_max_delay $shift_period -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

set core_to_ring [get_cells {u_dwell.cr_wr_ack_tgl* u_dwell.cr_snap_ack_tgl* u_dwell.cr_res_tgl* u_dwell.cr_bank_tgl*
                             u_dwell.cr_snap_* u_dwell.cr_bank* u_dwell.aborted* u_dwell.cells* u_dwell.dwell_count*
                             u_dwell.gain* u_dwell.overflow* u_dwell.pruned* u_dwell.est_counter*
                             u_sorter.u_low.code* u_sorter.u_low.lag* u_sorter.u_low.mag* u_sorter.u_low.valid*
                             u_clkrst.core_enable* u_clkrst.core_live*}]
# Core to ring.
set_max_delay $shift_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

set ring_to_smp [get_cells {u_ring.rs_wr_tgl* u_ring.rs_wr_addr* u_ring.rs_wr_data* u_ring.rs_snap_tgl*
                            u_ring.smp_stop_req* u_ring.smp_soft_reset*}]
# Ring to sample side.
set_max_delay $shift_period -ignore_clock_latency -from $ring_to_smp -to [get_clocks smp_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $ring_to_smp -to [get_clocks smp_clk]

set smp_to_ring [get_cells {u_regs_smp.sr_snap_count* u_regs_smp.sr_snap_ack_tgl* u_regs_smp.sr_wr_ack_tgl*
                            u_clkrst.smp_enable* u_clkrst.smp_live*}]
# Sample side to ring.
set_max_delay $shift_period -ignore_clock_latency -from $smp_to_ring -to [get_clocks ring_clk]
# Synchronized crossing, hold is not a constraint.
set_false_path -hold -from $smp_to_ring -to [get_clocks ring_clk]
