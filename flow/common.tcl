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
# decap and fill in both flavours, since a gap takes the implant of its neighbours
set fill_cells {}
foreach flavour {R L} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}

proc read_views {macro_lefs macro_libs} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $macro_libs] {
    read_liberty $lib
  }
}

# slow and fast corners together, for the steps that repair hold
set fast_cell_libs $::env(CELL_LIBS_FF)

proc read_corner_views {macro_lefs slow_macro_libs fast_macro_libs} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners SS FF
  foreach lib [concat $::cell_libs $slow_macro_libs] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::fast_cell_libs $fast_macro_libs] {
    read_liberty -corner FF $lib
  }
}

# one extraction serves both corners, since the kit's rules have one
proc extract_to {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

# a hook from the make include, where one is given, replaces a stage's plain OpenROAD steps
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return 0
  }
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {![file exists $file]} {
    return 0
  }
  uplevel #0 [list source $file]
  return 1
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

proc count_route_violations {report} {
  set in [open $report]
  set text [read $in]
  close $in
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "route: $report holds no violation that could be counted"
  }
  puts "route: $violations routing violations"
  return $violations
}

proc report_wire_length {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  puts [format "route: wire length %.0f um" [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# pins and places of every net, to find the wires that an edit invalidates
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {before} {
  set count 0
  set block [ord::get_db_block]
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "eco: $count nets to route again"
}

# cells that an edit kept as they were stay in place through legalization
proc hold_unchanged_cells {masters status} {
  set block [ord::get_db_block]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus $status
    }
  }
}

# cells, taps and fill over the core, as the sign-off counts them
proc report_utilization {} {
  set cells 0.0
  set fill 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getType] in {CORE_SPACER}} {
      set fill [expr {$fill + $area}]
    } elseif {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [expr {[[ord::get_db_core] area] / 1e6}]
  puts [format "utilization: cells %.1f um2, fill %.1f um2, core %.1f um2, %.1f%%" $cells $fill $core \
    [expr {100.0 * $cells / $core}]]
}

# repair on the routed layout, which moves only new or resized cells and routes again only the
# nets whose pins changed
proc eco_repair {stage} {
  set before [net_signatures]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  hold_unchanged_cells $masters LOCKED
  detailed_placement
  hold_unchanged_cells $masters PLACED
  check_placement
  destroy_changed_wires $before
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/$stage.drc.rpt -verbose 1
  count_route_violations $::report_dir/$stage.drc.rpt
}

# the functional constraints hold scan_en at 0. The flow frees it, with the tester's earliest
# arrival and no latest one, so that its buffer tree is repaired for slew and shift paths for hold.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
}
