# both clocks at shift speed
# the tester drives both clocks from one source in shift, so they are timed together
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 22 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# test pins in shift
# test_mode is held high through shift
set_case_analysis 1 [get_ports test_mode]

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

# scan ports from the tester
# chain 79 holds the register front end's clk_reg flops and every other chain is on clk
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 79} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside_core -max 1500 $core_scan_in
set_input_delay {*}$outside_core -min 0 $core_scan_in
set_output_delay {*}$outside_core -max 1500 $core_scan_out
set_output_delay {*}$outside_core -min 0 $core_scan_out
set_input_delay {*}$outside_reg -max 1500 [get_ports {scan_in[79]}]
set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[79]}]
set_output_delay {*}$outside_reg -max 1500 [get_ports {scan_out[79]}]
set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[79]}]

# functional ports keep their budgets
set_input_delay {*}$outside_core -max 330 [get_ports {rast_setup_valid rast_setup_packet* rast_cov_valid rast_cov_x* rast_cov_y* rast_cov_full* rast_cov_partial* rast_cov_flush rast_cov_last}]
set_input_delay {*}$outside_core -min 0 [get_ports {rast_setup_valid rast_setup_packet* rast_cov_valid rast_cov_x* rast_cov_y* rast_cov_full* rast_cov_partial* rast_cov_flush rast_cov_last}]
set_output_delay {*}$outside_core -max 330 [get_ports {rast_setup_ready rast_cov_ready}]
set_output_delay {*}$outside_core -min 0 [get_ports {rast_setup_ready rast_cov_ready}]
set_input_delay {*}$outside_core -max 300 [get_ports depth_ready]
set_input_delay {*}$outside_core -min 0 [get_ports depth_ready]
set_output_delay {*}$outside_core -max 300 [get_ports {depth_valid depth_x* depth_y* depth_zmin* depth_zmax*}]
set_output_delay {*}$outside_core -min 0 [get_ports {depth_valid depth_x* depth_y* depth_zmin* depth_zmax*}]
set_input_delay {*}$outside_reg -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside_reg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata*}]

# asynchronous resets
# with test_mode high the resets bypass their synchronizers, and the tester holds them through shift
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# register front end crossings
# no scan chain mixes clk and clk_reg, so the only crossings are the register handshake's two-flop
# synchronizers, which are bounded to one shift period and have no hold check, as in the functional
# constraints
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
