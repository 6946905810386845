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

# strip, 5:1, with the tiles spanning the core's height
set aspect 5.0
set edge_margin 4.05
set west_margin 5.0
set channel 10.0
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

# The register on the clock net whose clock arrives closest to that of another register, with
# 0.2 ps counted for each micron between them.
proc matching_register_on {registers register} {
  set block [ord::get_db_block]
  set target [get_property [get_pins [get_name [get_cells $register]]/CLK] arrival_max_rise]
  lassign [[$block findInst $register] getLocation] x y
  set best ""
  set best_score 0
  foreach name $registers {
    set arrival [get_property [get_pins [get_name [get_cells $name]]/CLK] arrival_max_rise]
    lassign [[$block findInst $name] getLocation] rx ry
    set distance [expr {(abs($rx - $x) + abs($ry - $y)) / 1000.0}]
    set score [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $name
      set best_score $score
    }
  }
  return $best
}
