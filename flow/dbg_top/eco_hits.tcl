source flow/common.tcl
source flow/dbg_top/setup.tcl
source flow/scan.tcl

set base_dir $::env(BASE_DIR)
read_corner_views $macro_lefs $macro_libs $fast_macro_libs
read_db $base_dir/5_eco.odb
set_wire_values
set_wire_rc -clock -layer M5
set_flow_dont_use
run_hook repair_settings
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set ::clock_tree_built 1
read_sdc constraints/dbg_top.func.sdc
flow_constraints
port_register_hold_margin
set_propagated_clock [all_clocks]
read_spef -corner SS $base_dir/5_eco.spef
read_spef -corner FF $base_dir/5_eco.spef
report_stage 5_eco_start

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# the start: every cell with its master, place and status
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set before [net_signatures]
global_route -start_incremental

# the plan: new registers and gates beside their UPDATES twins, new logic from the patched synthesis
set eco_registers {}
set eco_cells {}
set eco_rewire {}
source $build_dir/eco_plan.tcl

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc existing_pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name in the start"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# references other than the reset, which needs the cell's place. New nets take a suffix, since a
# netlist may not give a net and a cell one name.
proc resolve {ref} {
  lassign $ref kind first second
  switch $kind {
    new { return [eco_net ${first}_net] }
    pin { return [existing_pin_net $first $second] }
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        error "eco: no net $first in the start"
      }
      return $net
    }
    reset { return "" }
  }
  error "eco: reference $ref not understood"
}

# reset tree of the core: nets reached from the reset register through buffers and inverters
proc reset_nets {register} {
  set nets [dict create]
  set front [list [list [existing_pin_net $register QN] 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net odd
    if {[dict exists $nets [$net getName]]} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      lappend points [$inst getLocation]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend front [list [[$inst findITerm Y] getNet] [expr {$odd ^ [string match INV* $master]}]]
      }
    }
    dict set nets [$net getName] [list $net $odd $points]
  }
  return $nets
}
set reset_tree [reset_nets {u_reset.core_pipe[2]$_DFF_P_}]

proc nearest_reset_net {parity location} {
  lassign $location x y
  set best ""
  set best_distance 1e18
  dict for {name item} $::reset_tree {
    lassign $item net odd points
    if {$odd != $parity} continue
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no reset net of parity $parity"
  }
  return $best
}

# new cells, each first placed on its twin where it has one
set new_cells {}
set register_taps {}
set placed_at [dict create]
proc add_cell {name master twin connections} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  # brackets escaped as the netlist reader stores them, or parasitics miss the cell's pins
  set inst [odb::dbInst_create $::block $master_object [string map {[ \\[ ] \\]} $name]]
  lappend ::new_cells $inst
  if {$twin ne "" && [$::block findInst $twin] ne "NULL"} {
    dict set ::placed_at [$inst getName] [[$::block findInst $twin] getLocation]
  }
  set resets {}
  foreach {pin ref} $connections {
    set net [resolve $ref]
    if {$net eq ""} {
      lappend resets $pin [lindex $ref 1]
    } else {
      [$inst findITerm $pin] connect $net
      if {[lindex $ref 0] eq "pin" && [lindex $ref 2] eq "QN"} {
        lappend ::register_taps $inst $pin $net
      }
    }
  }
  return [list $inst $resets]
}

# rewired pins take their old net's reference before any pin changes
set rewire_nets {}
foreach item $eco_rewire {
  lassign $item inst_name pin ref
  lappend rewire_nets $inst_name $pin $ref
}

set pending_resets {}
foreach item $eco_registers {
  lassign $item name master mirror connections
  set twin_master [[[$block findInst $mirror] getMaster] getName]
  if {[string match ICG* $master]} {
    lassign [add_cell $name ICGx1_ASAP7_75t_L $mirror $connections] inst resets
  } else {
    set scan_master [scan_twin $master]
    if {$scan_master eq ""} {
      error "eco: $name has no scan twin of $master"
    }
    lassign [add_cell $name $scan_master $mirror $connections] inst resets
  }
  lappend pending_resets $inst $resets
}
foreach item $eco_cells {
  lassign $item name master twin connections
  lassign [add_cell $name $master $twin $connections] inst resets
  lappend pending_resets $inst $resets
}
foreach {inst_name pin ref} $rewire_nets {
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [resolve $ref]
}

# cells without a twin start at the middle of the cells that they connect to
set twinless {}
foreach inst $new_cells {
  if {![dict exists $placed_at [$inst getName]]} {
    lappend twinless $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $twinless {
    set name [$inst getName]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $start $other_name]} {
          lassign [[$other getInst] getLocation] x y
        } elseif {[dict exists $placed_at $other_name]} {
          lassign [dict get $placed_at $other_name] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set placed_at $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $placed_at $name]} {
    error "eco: no place found for $name"
  }
  lassign [dict get $placed_at $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A register's output is read from the copy of its net, behind the repair's buffers and not behind
# hold buffers, that comes nearest the new cell, so that no long wire leaves the register's own pin.
proc nearest_copy {net location} {
  lassign $location x y
  set best $net
  set best_distance 1e18
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front current]
    if {[$current getName] in $seen} continue
    lappend seen [$current getName]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance && ![dict exists $::placed_at [$inst getName]]} {
        set best $current
        set best_distance $distance
      }
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]] && \
            [dict exists $::start [$inst getName]]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}
set moved_taps 0
foreach {inst pin net} $register_taps {
  set copy [nearest_copy $net [$inst getLocation]]
  if {$copy ne $net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $copy
    incr moved_taps
  }
}
puts "eco: [expr {[llength $register_taps] / 3}] register outputs read, $moved_taps of them from a buffered copy nearer by"

# each reset input takes the nearest net of the reset tree of its polarity
foreach {inst resets} $pending_resets {
  foreach {pin parity} $resets {
    [$inst findITerm $pin] connect [nearest_reset_net $parity [$inst getLocation]]
  }
}

# new registers: the clock and scan enable of their twins, and a place in the twin's scan chain
# ahead of the twin
set counter_flops {}
foreach item $eco_registers {
  lassign $item name master mirror connections
  set inst [$block findInst $name]
  set twin [$block findInst $mirror]
  if {[string match ICG* $master]} {
    set gate $inst
    set gate_twin $twin
    continue
  }
  [$inst findITerm SE] connect [existing_pin_net $mirror SE]
  set chain_net [existing_pin_net $mirror SI]
  [$inst findITerm SI] connect $chain_net
  set si [$twin findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  if {[string match {u_regfile.g_counter*} $name]} {
    lappend counter_flops $inst
  } else {
    [$inst findITerm CLK] connect [existing_pin_net $mirror CLK]
  }
}
puts "eco: [llength $eco_registers] registers and gates added, [expr {[llength $eco_registers] - 1}] of them in the scan chains"

# The counter's gate hangs one level above the leaves, on the net that drives the leaf buffer of
# nearby registers, and its flops hang on one clock buffer of its own. Of the nets above the leaves
# near the counter, the one that clocks the new flops closest to the UPDATES counter's flops is kept:
# its flops are the counter's neighbours and share its reads of the hit count.
set counter_clock [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] eco_hits_counter_clock_buffer]
lappend new_cells $counter_clock
[$counter_clock findITerm A] connect [[$gate findITerm GCLK] getNet]
set counter_leaf [eco_net eco_hits_counter_clock_leaf_net]
[$counter_clock findITerm Y] connect $counter_leaf
set xs {}
set ys {}
foreach flop $counter_flops {
  [$flop findITerm CLK] connect $counter_leaf
  lassign [$flop getLocation] x y
  lappend xs $x
  lappend ys $y
}
set middle_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set middle_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
$counter_clock setLocation $middle_x $middle_y
$counter_clock setPlacementStatus PLACED
$gate setLocation $middle_x $middle_y
$gate setPlacementStatus PLACED
[$gate findITerm SE] connect [[$gate_twin findITerm SE] getNet]
foreach net [list [[$gate findITerm GCLK] getNet] $counter_leaf] {
  $net setSigType CLOCK
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# nets above the leaves of the ungated registers within 40 um of the counter
set parents {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > 40 * $units} continue
  set leaf [clock_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set parent [[$leaf findITerm A] getNet]
  set above [clock_driver $parent]
  if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} continue
  # the tree of the free-running clock only, with no gate above
  set up $above
  while {$up ne "" && [string match BUF* [[$up getMaster] getName]]} {
    set up [clock_driver [[$up findITerm A] getNet]]
  }
  if {$up ne ""} continue
  if {$parent ni $parents} {
    lappend parents $parent
  }
}
if {![llength $parents]} {
  error "eco: no net above the leaves near the counter"
}
proc sta_pin {inst_name pin} {
  get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin
}
set twin_flops {}
set counter_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend twin_flops [sta_pin "u_regfile.g_counter\[4\].value\[$bit\]\$_DFF_P_" CLK]
  lappend counter_pins [sta_pin "u_regfile.g_counter\[6\].value\[$bit\]\$_DFF_P_" CLK]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
estimate_parasitics -placement
set target [mean_arrival $twin_flops]
set best ""
foreach parent $parents {
  [$gate findITerm CLK] connect $parent
  estimate_parasitics -placement
  set arrival [mean_arrival $counter_pins]
  puts [format "eco: counter gate on %s: flops at %.1f ps, the UPDATES counter's at %.1f ps" \
    [$parent getName] $arrival $target]
  if {$best eq "" || abs($arrival - $target) < $best_miss} {
    set best $parent
    set best_miss [expr {abs($arrival - $target)}]
  }
  [$gate findITerm CLK] disconnect
}
[$gate findITerm CLK] connect $best
puts [format "eco: counter gate on %s, %.1f ps from the UPDATES counter's flops" [$best getName] $best_miss]
read_spef -corner SS $base_dir/5_eco.spef
read_spef -corner FF $base_dir/5_eco.spef
global_connect

# legal sites for the new cells, with every start cell locked in place
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement
puts "eco: [llength $new_cells] cells placed in free sites"

# only new cells change from here on: repair adds buffers and sizes new cells
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# route the nets whose pins changed
destroy_changed_wires $before
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_edit.drc.rpt -verbose 1
count_route_violations $report_dir/5_eco_edit.drc.rpt
extract_to $build_dir/5_eco_edit.spef
report_stage 5_eco_edit

# repair on the routed layout, as the base's routed repair
if {![run_hook eco]} {
  eco_repair 5_eco
}

# The start must be unchanged: no start cell moved or removed, and a changed master keeps its
# footprint.
set moved {}
set removed {}
set swapped 0
dict for {name item} $start {
  lassign $item master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  set now [$inst getMaster]
  if {[$now getName] ne $master} {
    set was [$db findMaster $master]
    if {[$now getWidth] != [$was getWidth] || [$now getHeight] != [$was getHeight]} {
      lappend moved $name
    }
    incr swapped
  }
}
if {[llength $moved] || [llength $removed]} {
  error "eco: start cells moved or resized: [lrange $moved 0 9], removed: [lrange $removed 0 9]"
}

# the added cells by kind
set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$name eq "eco_hits_counter_clock_buffer"} {
    set kind clock
  } elseif {[string match eco_hits_* $name] || [string match u_* $name]} {
    set kind logic
  } elseif {[string match hold* $name]} {
    set kind hold
  } else {
    set kind buffer
  }
  dict incr added $kind
}
puts "eco: cells added: [dict get $added logic] of the plan, [expr {[dict exists $added buffer] ? [dict get $added buffer] : 0}] repair buffers, [expr {[dict exists $added hold] ? [dict get $added hold] : 0}] hold buffers; start cells moved 0, removed 0, of the same footprint $swapped"

# chains as stitched now, from each scan input through scan buffers to its output
proc trace_chain {index} {
  set block [ord::get_db_block]
  set out [$block findBTerm "scan_out\[$index\]"]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < 5000} {
    set next {}
    set reached_out 0
    set front [list $net]
    set seen {}
    while {[llength $front]} {
      set front [lassign $front current]
      if {[$current getName] in $seen} continue
      lappend seen [$current getName]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq [$out getName]} {
          set reached_out 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[string match BUF* $master]} {
          lappend front [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] > 1} {
      error "eco: chain $index branches after [llength $flops] flops"
    }
    if {[llength $next] == 1} {
      lappend flops [lindex $next 0]
      set net [[[lindex $next 0] findITerm QN] getNet]
    } elseif {$reached_out} {
      return $flops
    } else {
      error "eco: chain $index ends after [llength $flops] flops without reaching its output"
    }
  }
  error "eco: chain $index does not end"
}
for {set chain 64} {$chain < 80} {incr chain} {
  set flops [trace_chain $chain]
  puts "scan: chain $chain on [clock_root [[lindex $flops 0] findITerm CLK]], [llength $flops] flops"
}

extract_to $build_dir/5_eco.spef
report_stage 5_eco
save_stage 5_eco
