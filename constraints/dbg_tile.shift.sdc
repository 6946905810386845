# core clock at shift speed
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# scan ports and scan_en from the tester
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 1500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# top transport
set tile_inputs [get_ports {core_rst bcast_* pix_*}]
set tile_outputs [get_ports {credit release_* res_*}]
set_input_delay {*}$outside -max 370 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 370 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
