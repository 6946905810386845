fconfigure stdout -buffering line
set view flat
if {[info exists ::env(VIEW)] && $::env(VIEW) ne ""} {
  set view $::env(VIEW)
}
set bank_pattern u_bank*
if {[info exists ::env(BANKS)] && $::env(BANKS) ne ""} {
  set bank_pattern $::env(BANKS)
}
set failures 0

proc stop {text} {
  puts "FAIL $text"
  puts "bank loop $::view: FAIL"
  exit 1
}

if {$view ni {flat top}} {
  stop "VIEW $view is neither flat nor top"
}

# the loop is judged on routed parasitics only, so the SPEF files or the routed DEF are required
set required {CELL_LIBS SRAM_LIBS}
if {$view eq "flat"} {
  lappend required TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF
} else {
  lappend required TOP_DEF TILE_LEF TILE_LIB PLATFORM_DIR SPEF_OUT
}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name [lsearch -all -inline -not $required {*_LIBS}] {
  if {$name ne "SPEF_OUT" && ![file readable $::env($name)]} {
    stop "$::env($name) can't be read"
  }
}

# flat: both levels linked, as the flat timing check reads them
if {$view eq "flat"} {
  set ::env(CORNER) SS
  set ::env(MODE) func
  set ::env(CLOCKS) propagated
  set ports_timed 1
  source [file join [file dirname [info script]] flat_read.tcl]
}

# top: the routed top with the tile's Liberty view, read as the top's sign-off timing reads it
if {$view eq "top"} {
  set session "func SS"
  if {[info commands ::ord::get_db] eq ""} {
    stop "the top's view reads the routed DEF and needs the layout database of OpenROAD"
  }

  proc capture {command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} {
      puts $text
      stop "$command: $result"
    }
    return $text
  }

  set sdc constraints/dbg_top.func.sdc
  if {![file readable $sdc]} {
    stop "$sdc can't be read"
  }
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef $::env(TILE_LEF)]
  foreach file [concat $lefs $::env(CELL_LIBS) $::env(SRAM_LIBS) $::env(TILE_LIB)] {
    if {![file readable $file]} {
      stop "$file can't be read"
    }
  }
  foreach lef $lefs {
    capture [list read_lef $lef]
  }
  foreach lib [concat $::env(CELL_LIBS) $::env(SRAM_LIBS) $::env(TILE_LIB)] {
    capture [list read_liberty $lib]
  }
  puts "note: the SRAMs are timed from their typical view at corner SS, so paths through them are estimates"

  # The mean clock arrival that port budgets count from leaves the SRAMs and tiles out only where a
  # layout database tells macros apart. Read from the netlist, it took their clock pins in, and the
  # rasterizer inputs counted from a register clocked 1.4 ps later than in sign-off.
  capture [list read_def $::env(TOP_DEF)]

  # every instance but taps and fill has a timing view
  set unlinked {}
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  foreach master [dict keys $masters] {
    if {![regexp {^(TAPCELL|FILLER|DECAPx)\S*_ASAP7_75t_} $master] && ![llength [get_lib_cells -quiet */$master]]} {
      lappend unlinked $master
    }
  }
  foreach master $unlinked {
    puts "FAIL $session: instances of $master have no timing view"
  }
  set tiles [get_cells -filter "ref_name == dbg_tile" *]
  if {[llength $tiles] != 8 || [llength [get_lib_cells -quiet */dbg_tile]] != 1} {
    puts "FAIL $session: [llength $tiles] dbg_tile instances linked to a Liberty view, 8 expected"
    lappend unlinked dbg_tile
  }
  if {[llength $unlinked]} {
    stop "$session: design not fully linked"
  }
  puts "design: dbg_top from $::env(TOP_DEF) with 8 dbg_tile views from $::env(TILE_LIB), [llength [get_cells *]] instances, corner SS, mode func, clocks propagated"

  # Parasitics extracted afresh with the kit's rules and the platform's via resistances. The router's
  # own extraction reads small nets with 10 to 40% more capacitance, and put the rasterizer inputs
  # 1.7 ps below the sign-off reading.
  capture [list source $platform/setRC.tcl]
  capture [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
  capture [list write_spef $::env(SPEF_OUT)]
  set text [capture [list read_spef $::env(SPEF_OUT)]]
  if {[regexp -all -line {^Warning} $text]} {
    puts [string range $text 0 2000]
    stop "$session: warnings reading $::env(SPEF_OUT)"
  }
  puts "parasitics: dbg_top extracted from $::env(TOP_DEF) into $::env(SPEF_OUT)"

  # drivers left out of the parasitics must have no load, as in the flat view
  source [file join [file dirname [info script]] parasitic_annotation.tcl]
  if {[catch {drivers_without_parasitics} annotation]} {
    stop "$session: $annotation"
  }
  set loaded [dict get $annotation loaded]
  set partial [dict get $annotation partial]
  puts "parasitics: [dict get $annotation unannotated] driver(s) without parasitics, [llength $loaded] of them with a load, $partial partly annotated"
  report_unloaded_drivers $annotation "parasitics:   no load "
  if {[llength $loaded] || $partial} {
    stop "$session: [llength $loaded] loaded driver(s) without parasitics and $partial partly annotated, such as [lindex [concat $loaded [dict get $annotation partial_examples]] 0]"
  }

  # port budgets follow the built tree, as in sign-off
  set ::clock_tree_built 1
  set sdc_text [capture [list source $sdc]]
  foreach line [regexp -all -inline -line {^Warning.*$} $sdc_text] {
    puts "FAIL $session: $line"
    incr failures
  }
  set_propagated_clock [all_clocks]
}

# loop objects of each bank, found from the SRAM macro that each bank owns
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" $bank_pattern]
set banks {}
foreach sram $srams {
  if {[regexp {^([^./]+)\.} [get_full_name $sram] -> bank]} {
    lappend banks $bank
  }
}
set banks [lsort -dictionary -unique $banks]
puts "banks: [llength $banks] with a 256x64 SRAM under $bank_pattern ([join $banks {, }])"
if {[llength $banks] != 8} {
  stop "bank loop $view: [llength $banks] banks found under $bank_pattern, 8 expected"
}

# loop starts (SRAM read data, merge stage, forward select and merge register) and its ends at
# the merge register's zmin and zmax
set loop_ends {}
set loop_starts {}
foreach bank $banks {
  set starts($bank,sram) [get_cells -quiet -filter "ref_name == fakeram_256x64" $bank.*]
  set starts($bank,merge) [get_cells -quiet [list $bank.merge_zmin* $bank.merge_zmax* $bank.merge_tag* $bank.merge_update*]]
  set starts($bank,forward) [get_cells -quiet [list $bank.forward\$* $bank.forward_hit\$*]]
  set starts($bank,write) [get_cells -quiet [list $bank.write_zmin* $bank.write_zmax*]]
  set ends($bank) [get_pins -quiet [list $bank.write_zmin*/D $bank.write_zmax*/D]]
  set counts {}
  foreach class {sram merge forward write} {
    lappend counts "[llength $starts($bank,$class)] $class"
    if {![llength $starts($bank,$class)]} {
      stop "bank loop $view: no $class register in $bank"
    }
    lappend loop_starts {*}$starts($bank,$class)
  }
  if {![llength $ends($bank)]} {
    stop "bank loop $view: no merge register endpoint in $bank"
  }
  lappend loop_ends {*}$ends($bank)
  puts "$bank: [join $counts {, }] start cells, [llength $ends($bank)] endpoints"
}

# the worst path as plain values, since the timer frees its paths at the next search
proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return {}
  }
  return [path_values [lindex $paths 0]]
}

proc path_values {path} {
  set start [get_property $path startpoint]
  set start_object $start
  if {![get_property $start is_port]} {
    set start_object [get_cells -of_objects $start]
  }
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell port
    if {![get_property $pin is_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    lappend stages [list $cell [get_full_name $pin] [get_property $point arrival]]
  }
  set slack [get_property $path slack]
  dict create slack $slack required [expr {[lindex $stages end 2] + $slack}] \
    start [get_full_name $start] start_object $start_object \
    end [get_full_name [get_property $path endpoint]] end_object [get_property $path endpoint] stages $stages
}

proc describe {path} {
  format "%.1f ps from %s to %s" [dict get $path slack] [dict get $path start] [dict get $path end]
}

# worst path of each start class in each bank
set worst {}
puts "\nbank loop $view: setup at SS, worst path of each bank"
foreach bank $banks {
  set bank_worst {}
  set classes {}
  foreach class {sram merge forward write} {
    set path [worst_path -from $starts($bank,$class) -to $ends($bank)]
    if {![llength $path]} {
      stop "bank loop $view: no path from the $class registers of $bank to its merge register"
    }
    lappend classes [format "%s %.1f" $class [dict get $path slack]]
    if {![llength $bank_worst] || [dict get $path slack] < [dict get $bank_worst slack]} {
      set bank_worst $path
    }
  }
  puts "bank loop $view $bank: worst [describe $bank_worst] ([join $classes {, }])"
  if {![llength $worst] || [dict get $bank_worst slack] < [dict get $worst slack]} {
    set worst $bank_worst
  }
}
set worst_slack [dict get $worst slack]
puts [format "bank loop %s: worst %.1f ps at %s" $view $worst_slack [dict get $worst end]]

# stages of the worst path
puts "\nbank loop $view: stages of the worst path (cell, pin, increment and arrival in ps, the launch counted from the clock edge)"
set previous ""
foreach stage [dict get $worst stages] {
  lassign $stage cell pin arrival
  set increment $arrival
  if {$previous ne ""} {
    set increment [expr {$arrival - $previous}]
  }
  puts [format "  %-26s %-52s %7.1f %8.1f" $cell $pin $increment $arrival]
  set previous $arrival
}
puts [format "  required %.1f ps, slack %.1f ps" [dict get $worst required] $worst_slack]
report_checks -path_delay max -from [dict get $worst start_object] -to [dict get $worst end_object] \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1

# outside the loop: other endpoints, and other starts into the loop's endpoints
set loop_end_names {}
foreach pin $loop_ends {
  dict set loop_end_names [get_full_name $pin] 1
}
set outside {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  if {![dict exists $loop_end_names [get_full_name [get_property $path endpoint]]]} {
    set outside [path_values $path]
    break
  }
}
if {![llength $outside]} {
  stop "bank loop $view: no path outside the loop among the 1000 worst endpoints"
}
puts "\noutside the loop $view: worst path to another endpoint [describe $outside]"

set loop_start_names {}
foreach cell $loop_starts {
  dict set loop_start_names [get_full_name $cell] 1
}
set side_starts {}
foreach object [get_fanin -to $loop_ends -startpoints_only -only_cells] {
  if {![dict exists $loop_start_names [get_full_name $object]]} {
    lappend side_starts $object
  }
}
if {[llength $side_starts]} {
  set side [worst_path -from $side_starts -to $loop_ends]
  if {[llength $side]} {
    puts "outside the loop $view: worst path from another start into the merge register [describe $side]"
    if {[dict get $side slack] < [dict get $outside slack]} {
      set outside $side
    }
  }
} else {
  puts "outside the loop $view: every start that reaches the merge register is one of the loop's"
}

set outside_slack [dict get $outside slack]
puts [format "outside the loop %s: worst %.1f ps at %s, from %s" $view $outside_slack [dict get $outside end] [dict get $outside start]]
if {$outside_slack < $worst_slack} {
  puts [format "bank loop %s: a path outside the loop is tighter by %.1f ps" $view [expr {$worst_slack - $outside_slack}]]
} else {
  puts [format "bank loop %s: the loop is the tightest, %.1f ps below any other path" $view [expr {$outside_slack - $worst_slack}]]
}
report_checks -path_delay max -from [dict get $outside start_object] -to [dict get $outside end_object] \
  -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1

# an ECO may cost the loop a bounded share of its slack
if {[info exists ::env(LOOP_FLOOR_PS)] && $::env(LOOP_FLOOR_PS) ne ""} {
  if {$worst_slack < $::env(LOOP_FLOOR_PS)} {
    puts [format "FAIL bank loop %s: worst %.1f ps, below the floor of %.1f ps" $view $worst_slack $::env(LOOP_FLOOR_PS)]
    incr failures
  } else {
    puts [format "ok   bank loop %s: worst %.1f ps, at or above the floor of %.1f ps" $view $worst_slack $::env(LOOP_FLOOR_PS)]
  }
}

if {$failures} {
  puts "bank loop $view: FAIL, $failures miss(es)"
  exit 1
}
puts "bank loop $view: PASS"
exit 0
