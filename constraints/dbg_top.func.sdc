# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 22 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# test pins in functional mode
# scan_en and test_mode are tied low by the chip in functional operation and at-speed capture
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# boundary electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival clk]
set outside_reg [at_mean_arrival clk_reg]

# coarse rasterizer, north edge
set_input_delay {*}$outside_core -max 330 [get_ports {rast_setup_valid rast_setup_packet* rast_cov_valid rast_cov_x* rast_cov_y* rast_cov_full* rast_cov_partial* rast_cov_flush rast_cov_last}]
set_input_delay {*}$outside_core -min 0 [get_ports {rast_setup_valid rast_setup_packet* rast_cov_valid rast_cov_x* rast_cov_y* rast_cov_full* rast_cov_partial* rast_cov_flush rast_cov_last}]
set_output_delay {*}$outside_core -max 330 [get_ports {rast_setup_ready rast_cov_ready}]
set_output_delay {*}$outside_core -min 0 [get_ports {rast_setup_ready rast_cov_ready}]

# depth unit, south edge
set_input_delay {*}$outside_core -max 300 [get_ports depth_ready]
set_input_delay {*}$outside_core -min 0 [get_ports depth_ready]
set_output_delay {*}$outside_core -max 300 [get_ports {depth_valid depth_x* depth_y* depth_zmin* depth_zmax*}]
set_output_delay {*}$outside_core -min 0 [get_ports {depth_valid depth_x* depth_y* depth_zmin* depth_zmax*}]

# register port, west edge
set_input_delay {*}$outside_reg -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside_reg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports
# the tester uses the scan ports only in shift, so the functional mode gives them a nominal 50 ps.
# Chain 79 holds the register front end's clk_reg flops and every other chain is on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 79} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside_core -max 50 $core_scan_in
set_input_delay {*}$outside_core -min 0 $core_scan_in
set_output_delay {*}$outside_core -max 50 $core_scan_out
set_output_delay {*}$outside_core -min 0 $core_scan_out
set_input_delay {*}$outside_reg -max 50 [get_ports {scan_in[79]}]
set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$outside_reg -max 50 [get_ports {scan_out[79]}]
set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[79]}]

# asynchronous resets
# both resets enter two-flop synchronizers, so only a bound on the wire to the first stage is kept
set_max_delay -ignore_clock_latency 740.7 -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register front end crossings
# request and acknowledge levels cross through two-flop synchronizers and the data they qualify is held
# by the four-phase handshake, so each crossing is bounded to one core period and has no hold check
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
