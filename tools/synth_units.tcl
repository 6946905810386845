set top $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# slow corner, standard cells first and macros last
read_liberty {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)

# the settings of synth.tcl, kept equal to it, since the account stops when the counts differ
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# optimize across the borders as the flat run does, then group the cells by module
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results
write_netlist $out/units.v
