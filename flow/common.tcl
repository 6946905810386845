set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# kit views at the slow corner
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set cell_libs $::env(CELL_LIBS)

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

proc read_views {macro_lefs macro_libs} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $macro_libs] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
}

# the same cells are barred in synthesis, repair and the tree
proc set_flow_dont_use {} {
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc report_stage {name} {
  set report $::report_dir/$name.timing.rpt
  set worst [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set area [rsz::design_area]
  set core [[ord::get_db_core] area]
  set out [open $report w]
  puts $out "stage $name"
  puts $out [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
  puts $out [format "setup_worst_slack_ps %.1f" $worst]
  puts $out [format "setup_tns_ps %.1f" $tns]
  puts $out [format "hold_worst_slack_ps %.1f" $hold]
  puts $out [format "instance_area_um2 %.1f" [expr {$area * 1e12}]]
  close $out
  puts "stage $name: worst setup slack [format %.1f $worst] ps, tns [format %.1f $tns] ps, worst hold slack [format %.1f $hold] ps"
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
}
