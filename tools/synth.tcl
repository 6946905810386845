set top $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# slow corner, standard cells first and macros last
read_liberty {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)

# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the swap to SDFH
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# registers pair by name with the RTL and keep their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(RTL_FILES)
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
report_results
report_cell_usage
report_design_area
write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers
