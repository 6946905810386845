set design dbg_top
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  build/dbg_tile/dbg_tile.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  build/dbg_tile/dbg_tile_SS.lib]
# the SRAMs have one view, derated in the constraints
set fast_macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  build/dbg_tile/dbg_tile_FF.lib]
set ram_masters {fakeram7_64x256 fakeram_256x64}

# SRAM halo and placement density
set ram_halo 1.0
set density 0.60

set min_layer M2
set max_layer M7

# clock arrival at each tile's pin, at the slow corner
proc report_tile_clock_pins {} {
  set arrivals {}
  foreach index {0 1 2 3 4 5 6 7} {
    set arrival [get_property [get_pins u_tile$index/clk] arrival_max_rise]
    lappend arrivals $arrival
    puts [format "clock: u_tile%d/clk at %.1f ps" $index $arrival]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock: tile pins %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
}

# the registers that a macro's outputs reach first, through logic only
proc first_register_reading {macro} {
  set counts [dict create]
  set seen [dict create]
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
          dict incr counts [$inst getName]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  # of those, the one nearest the macro's clock pin
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name count} $counts {
    lassign [[[ord::get_db_block] findInst $name] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# a macro's clock pin is tried on each leaf that drives the registers nearest the pin, and through
# a buffer of its own from each net above those leaves, and is kept where its clock arrives closest
# to its reader's. On a leaf alone, the pin's load and wire clocked the SRAMs 25 to 90 ps after
# their readers (first try of run top-route-2).
proc hang_macro_clock {macro registers reader buffer_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst [$block findInst $macro]
  set iterm [$inst findITerm clk]
  set pin [get_pins [get_name [get_cells $macro]]/clk]
  set target [get_property [get_pins [get_name [get_cells $reader]]/CLK] arrival_max_rise]
  lassign [$iterm getAvgXY] found x y
  set distances {}
  foreach name $registers {
    lassign [[$block findInst $name] getLocation] rx ry
    lappend distances [list $name [expr {abs($rx - $x) + abs($ry - $y)}]]
  }
  set leaves {}
  foreach entry [lsort -integer -index 1 $distances] {
    set net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
    if {$net ni $leaves} {
      lappend leaves $net
    }
    if {[llength $leaves] == 8} break
  }
  set parents {}
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set parent [$input getNet]
          if {$parent ni $parents} {
            lappend parents $parent
          }
        }
      }
    }
  }
  # the pin's own buffer, just outside the macro's edge that holds the pin
  set box [$inst getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
  set bx [expr {$side < 0 ? [$box xMin] - 3000 : [$box xMax] + 1000}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] $buffer_name]
  $buffer setLocation [expr {$bx / 54 * 54}] [expr {$y / 270 * 270}]
  $buffer setPlacementStatus PLACED
  set own [odb::dbNet_create $block ${buffer_name}_net]
  $own setSigType CLOCK
  [$buffer findITerm Y] connect $own

  set best ""
  foreach net [concat $leaves $parents] {
    if {$net in $leaves} {
      $iterm connect $net
    } else {
      $iterm connect $own
      [$buffer findITerm A] connect $net
    }
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    $iterm disconnect
    [$buffer findITerm A] disconnect
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
      set best_arrival $arrival
    }
  }
  if {$best in $leaves} {
    $iterm connect $best
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    set way "on [$best getName]"
  } else {
    $iterm connect $own
    [$buffer findITerm A] connect $best
    set way "through $buffer_name from [$best getName]"
  }
  estimate_parasitics -placement
  puts [format "cts: %s %s at %.1f ps, its reader %s at %.1f ps" $macro $way $best_arrival $reader $target]
}

# scan_en is left free as at the tile, and bounded to the 5 ns shift period less the tester's
# 1.5 ns and a margin, because placement strung it unbounded through 57 buffers and 3.4 ns (run
# top-route-1).
proc flow_constraints {} {
  free_scan_enable
  set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
  set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_en]
}

# The core ports' budgets count from the mean clock arrival at the registers. The top's own view
# takes that mean over the top's registers, and timing of both levels flat over the tiles' registers
# too, which the tiles clock earlier: at FF the flat mean came about 14 ps before the top's (run
# signoff-1.1), and three setup-skid ends from rast_setup_valid met hold by +8.1 to +11.4 ps in the
# top's view but missed it by up to 4.8 ps flat. The registers that the core inputs reach therefore get
# 15 ps more hold uncertainty in the routed repair, so that their hold holds in both views. The
# constraints, which sign-off reads, keep 8 ps. Setup is untouched: those ends had 22 ps or more of
# setup slack at SS in that run. Only the routed repair takes the margin: given to every stage from
# placement on, the repairs before routing, which read those ends up to 84 ps short, padded them by
# 2,531 more hold buffers in the final top (14,138 against 11,607), where 54 ends were short of it
# once routed.
set port_hold_extra 15.0
proc core_inputs {} {
  get_ports {rast_setup_valid rast_setup_packet* rast_cov_valid rast_cov_x* rast_cov_y*
    rast_cov_full* rast_cov_partial* rast_cov_flush rast_cov_last depth_ready}
}

proc port_register_hold_margin {} {
  set inputs [core_inputs]
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  if {![dict size $clock_pins]} {
    error "setup: no register found behind the core inputs"
  }
  set_clock_uncertainty -hold [expr {8.0 + $::port_hold_extra}] [dict values $clock_pins]
  puts [format "constraints: %d registers behind the core inputs get %.1f ps more hold uncertainty" \
    [dict size $clock_pins] $::port_hold_extra]
}

# The routed repair meets that hold margin with RVT buffers. On the setup skid's ends from
# rast_setup_valid they sit on paths with little setup slack: in run signoff-1.1-2 the top's worst
# setup path (+9.4 ps at SS) ran through one such BUFx2 of 29.1 ps, 0.1 ps below the lanes' fold
# paths, while the same end met hold at FF by 14.8 ps in flat timing. The LVT flavour of a buffer
# has the same footprint and pins, so a swap needs no new wire, and it gives back about 8 ps at SS
# for about 3 ps at FF (the flow's own timing of that run's routed top: held[3] +3.2 to +11.4 ps,
# held[5] +4.6 to +11.7 ps). Each end from a core input with less than $limit ps of setup slack,
# whose worst path runs through RVT hold buffers, gets their LVT flavour; the swap stays only if
# every register that those buffers reach keeps $margin ps of hold slack with the extra uncertainty
# above. A round repeats while it swaps, since a parallel branch can then become the worst path.
proc input_hold_buffer_flavor {limit margin} {
  set swapped 0
  set ends [dict create]
  set refused {}
  for {set round 1} {$round <= 5} {incr round} {
    set before $swapped
    input_hold_buffer_round $limit $margin swapped ends refused
    if {$swapped == $before} {
      break
    }
  }
  if {$swapped == $before} {
    puts [format "eco: %d hold buffers made LVT on %d core-input ends under %.1f ps in %d rounds, %d ends refused for hold" \
      $swapped [dict size $ends] $limit $round [llength $refused]]
  } else {
    error "eco: hold buffers on the core inputs' setup paths were still being swapped after 5 rounds"
  }
}

proc input_hold_buffer_round {limit margin swapped_var ends_var refused_var} {
  upvar 1 $swapped_var swapped $ends_var ends $refused_var refused
  set paths [find_timing_paths -from [core_inputs] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {$end_name in $refused} {
      continue
    }
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[string match hold* [get_full_name $inst]] && [string match BUF*_ASAP7_75t_R $cell]} {
        lappend buffers $inst $cell $pin
      }
    }
    if {![llength $buffers]} {
      continue
    }
    set setup [get_property $end slack_max]
    set loads {}
    foreach {inst cell pin} $buffers {
      lappend loads {*}[get_fanout -from $pin -endpoints_only -flat]
    }
    foreach {inst cell pin} $buffers {
      replace_cell $inst [string map {_75t_R _75t_L} $cell]
    }
    set hold 1e9
    foreach load $loads {
      set hold [expr {min($hold, [get_property $load slack_min])}]
    }
    set count [expr {[llength $buffers] / 3}]
    if {$hold < $margin} {
      foreach {inst cell pin} $buffers {
        replace_cell $inst $cell
      }
      lappend refused $end_name
      puts [format "eco: %s keeps %d RVT hold buffers: their loads' hold would be %.1f ps" \
        $end_name $count $hold]
      continue
    }
    incr swapped $count
    dict set ends $end_name 1
    puts [format "eco: %s: %d hold buffers made LVT, setup %.1f to %.1f ps, their loads' hold %.1f ps" \
      $end_name $count $setup [get_property $end slack_max] $hold]
  }
}

# test_mode is held in both modes, so repairs would leave its net alone. It is freed while ports
# are buffered and limits repaired, so that its wire to the eight tiles gets buffers.
proc free_test_mode {} {
  unset_case_analysis [get_ports test_mode]
}

proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}

# the test bypass gates of the reset synchronizers stay as drawn, so that test_mode keeps the raw
# resets from every register in the functional mode
proc keep_test_gates {} {
  set gates [get_cells -hierarchical *_bypass.u_gate]
  if {[llength $gates] != 2} {
    error "setup: [llength $gates] test bypass gates found, not 2"
  }
  set_dont_touch $gates
}

# a clock gate over many registers gets a deep tree of its own, so its clock pin is reached well
# before its registers and its enable loses that time. Each gate over more than $limit registers
# is split by location into copies over at most $size, which share its enable, test enable and clock.
proc split_clock_gates {limit size} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $gate} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $limit} continue
    set groups [expr {($count + $size - 1) / $size}]
    # columns across x, then groups down y within each column
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set per_column [expr {($count + $columns - 1) / $columns}]
    set by_x [lsort -integer -index 1 $sinks]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      set rows [expr {([llength $slice] + $size - 1) / $size}]
      set per_row [expr {([llength $slice] + $rows - 1) / $rows}]
      for {set row 0} {$row < $rows} {incr row} {
        set group [lrange $slice [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        if {[llength $group] == 0} continue
        if {$index == 0} {
          set target $gate
        } else {
          set name "[$gate getName]_split$index"
          set target [odb::dbInst_create $block [$gate getMaster] $name]
          foreach pin {CLK ENA SE} {
            [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block ${name}_gclk]
          $net setSigType CLOCK
          [$target findITerm GCLK] connect $net
          foreach entry $group {
            [lindex $entry 0] disconnect
            [lindex $entry 0] connect $net
          }
          incr copies
        }
        set sx 0
        set sy 0
        foreach entry $group {
          set sx [expr {$sx + [lindex $entry 1]}]
          set sy [expr {$sy + [lindex $entry 2]}]
        }
        set n [llength $group]
        $target setLocation [expr {$sx / $n / 54 * 54}] [expr {$sy / $n / 270 * 270}]
        $target setPlacementStatus PLACED
        incr index
      }
    }
    puts "cts: [$gate getName] over $count registers split into $index gates"
  }
  puts "cts: $copies clock gate copies added"
}
