set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set failures 0

# misses that signoff/pending lists, by key, are reported and do not fail
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
set missed {}

proc fail {topic text} {
  set key ${topic}_$::level
  dict set ::missed $key 1
  if {$key in $::pending} {
    puts "PEND $text ($key)"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  expr {$value / 1000.0}
}

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {$level eq "dbg_top"} {
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef build/dbg_tile/dbg_tile.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# settings of each level
if {$level eq "dbg_tile"} {
  set max_pin_layer 4
  set max_signal_layer 5
  set max_supply_layer 5
  set utilization_range {0.55 0.70}
  set scan_ports {0 8}
} else {
  set max_pin_layer 7
  set max_signal_layer 7
  set max_supply_layer 9
  set utilization_range {0.0 0.75}
  set scan_ports {64 16}
}

proc layer_number {layer} {
  scan [$layer getName] M%d number
  return $number
}

# utilization of the rows
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(DECAP|FILLER)} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
set text [format "utilization %.1f%% of the free core (%.1f um2 of cells, core %.2f x %.2f um)" \
  [expr {$utilization * 100}] $cell_area [um [$core dx]] [um [$core dy]]]
if {$utilization < $low || $utilization > $high} {
  fail utilization "$text, outside [expr {$low * 100}]% to [expr {$high * 100}]%"
} else {
  pass $text
}

# pin sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box getTechLayer] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}

proc pin_edge {x0 y0 x1 y1} {
  global die_width die_height
  if {$x0 <= 0.01} { return west }
  if {$x1 >= $die_width - 0.01} { return east }
  if {$y0 <= 0.01} { return south }
  if {$y1 >= $die_height - 0.01} { return north }
  return inside
}

# rules: pattern, edge, first and last share of that edge (from west or from south)
if {$level eq "dbg_tile"} {
  set pin_rules {
    clk west 0.49 0.51
    * west 0.0 1.0
  }
} else {
  set pin_rules {
    clk north 0.45 0.55
    rst_n north 0.45 0.55
    rast_* north 0.3333 0.6667
    depth_* south 0.3333 0.6667
    reg_* west 0.0 1.0
    clk_reg west 0.0 1.0
    rst_reg_n west 0.0 1.0
    scan_* south outside 0
    test_mode south outside 0
  }
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  incr counted
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail pins "pin $name has no shape"
    incr misplaced
    continue
  }
  lassign $box layer x0 y0 x1 y1
  if {[layer_number $layer] > $max_pin_layer} {
    fail pins "pin $name is on [$layer getName]"
    incr misplaced
  }
  set edge [pin_edge $x0 $y0 $x1 $y1]
  foreach {pattern side first last} $pin_rules {
    if {![string match $pattern $name]} continue
    if {$side in {north south}} {
      set share [expr {($x0 + $x1) / 2 / $die_width}]
    } else {
      set share [expr {($y0 + $y1) / 2 / $die_height}]
    }
    if {$first eq "outside"} {
      set inside [expr {$share > 1.0 / 3 && $share < 2.0 / 3}]
    } else {
      set inside [expr {$share < $first || $share > $last}]
    }
    if {$edge ne $side || $inside} {
      fail pins [format "pin %s is on the %s edge at %.3f of it, not %s %s-%s" $name $edge $share $side $first $last]
      incr misplaced
    }
    break
  }
}
if {!$misplaced} {
  pass "$counted signal pins on their edges and layers"
}

# supply layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set top [expr {max($top, [layer_number $layer])}]
      }
    }
  }
  if {$top > $max_supply_layer} {
    fail supply "supply [$net getName] reaches M$top"
  } else {
    pass "supply [$net getName] stays at or below M$max_supply_layer"
  }
}
if {$level eq "dbg_tile"} {
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set box [expr {$bterm eq "NULL" ? "" : [pin_box $bterm]}]
    if {$box eq "" || [[lindex $box 0] getName] ne "M5"} {
      fail supply "$supply has no M5 pin"
    } else {
      pass "$supply pins on M5"
    }
  }
}

# macros at the top
if {$level eq "dbg_top"} {
  set core_low [um [$core yMin]]
  set core_high [um [$core yMax]]
  set middle [expr {$die_width / 2}]
  set tiles {}
  set setup_rams {}
  set bank_rams {}
  foreach inst $macros {
    set box [$inst getBBox]
    set entry [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
    switch [[$inst getMaster] getName] {
      dbg_tile { lappend tiles $entry }
      fakeram7_64x256 { lappend setup_rams $entry }
      fakeram_256x64 { lappend bank_rams $entry }
    }
  }

  # tiles: flush with the core, facing the center, narrow channels
  if {[llength $tiles] != 8} {
    fail macros "[llength $tiles] tiles placed, not 8"
  }
  set tiles [lsort -real -index 0 $tiles]
  set previous ""
  foreach tile $tiles {
    lassign $tile x0 x1 y0 y1 orient name
    set want [expr {($x0 + $x1) / 2 < $middle ? "MY" : "R0"}]
    if {$orient ne $want} {
      fail macros "tile $name is $orient, not $want"
    }
    if {abs($y0 - $core_low) > 0.01 || abs($y1 - $core_high) > 0.01} {
      fail macros "tile $name is not flush with the core's north and south edges"
    }
    if {$previous ne "" && [lindex $previous 1] < $middle && $x0 < $middle} {
      set channel [expr {$x0 - [lindex $previous 1]}]
      if {$channel > 12.0 || $channel < 0} {
        fail macros [format "channel of %.2f um west of tile %s" $channel $name]
      }
    }
    if {$previous ne "" && [lindex $previous 1] > $middle} {
      set channel [expr {$x0 - [lindex $previous 1]}]
      if {$channel > 12.0 || $channel < 0} {
        fail macros [format "channel of %.2f um west of tile %s" $channel $name]
      }
    }
    set previous $tile
  }
  pass "tiles checked for orientation, edges and channels"

  # SRAMs: pin edges face each other in pairs
  foreach {kind rams edge} [list setup $setup_rams north bank $bank_rams south] {
    set rams [lsort -real -index 0 $rams]
    foreach {west east} $rams {
      if {[lindex $west 4] ne "MY" || [lindex $east 4] ne "R0"} {
        fail macros "$kind SRAMs [lindex $west 5] and [lindex $east 5] do not face each other"
      }
    }
    foreach ram $rams {
      lassign $ram x0 x1 y0 y1 orient name
      # a setup SRAM lies on the 48 nm M4 track grid, which the north edge need not
      if {$edge eq "north" && ($y1 > $core_high + 0.001 || $y1 < $core_high - 0.049)} {
        fail macros "$kind SRAM $name is not at the north edge"
      }
      if {$edge eq "south" && abs($y0 - $core_low) > 0.01} {
        fail macros "$kind SRAM $name is not at the south edge"
      }
    }
    pass "[llength $rams] $kind SRAMs checked for orientation and edge"
  }

  # keep-outs around the SRAMs
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach ram [concat $setup_rams $bank_rams] {
      lassign $ram x0 x1 y0 y1
      if {[um [$box xMax]] > $x0 - 1.0 && [um [$box xMin]] < $x1 + 1.0 &&
          [um [$box yMax]] > $y0 - 1.0 && [um [$box yMin]] < $y1 + 1.0} {
        incr crowded
      }
    }
  }
  if {$crowded} {
    fail macros "$crowded cells within 1 um of an SRAM"
  } else {
    pass "no cell within 1 um of an SRAM"
  }

  if {abs($die_width / $die_height - 5.0) > 0.05} {
    fail outline [format "outline %.2f x %.2f um is not 5:1" $die_width $die_height]
  } else {
    pass [format "outline %.2f x %.2f um" $die_width $die_height]
  }
}

# scan chains
proc load_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# loads behind buffers and inverters, and the ports that those nets reach
proc driven_by_buffers {net} {
  set nets [list $net]
  set pins {}
  set ::reached_ports {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ::reached_ports [$bterm getName]
    }
    foreach iterm [load_of $net] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  fail scan_chains "$plain flops have no scan twin"
}

lassign $scan_ports first_chain chain_count
set longest 0
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    fail scan_chains "scan ports of chain $chain are missing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set clocks {}
  set previous ""
  while {1} {
    set next [driven_by_buffers $net]
    set scan_pin ""
    foreach iterm $next {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan_pin $iterm
      }
    }
    if {$scan_pin eq ""} break
    set inst [$scan_pin getInst]
    set name [$inst getName]
    if {[dict get $scan_flops $name]} {
      fail scan_chains "flop $name is on two chains"
      break
    }
    dict set scan_flops $name 1
    if {$previous ne "" && [regexp {^(.*)stage1(.*)$} $previous -> head tail] && $name ne "${head}stage2$tail"} {
      fail scan_chains "chain $chain passes from synchronizer stage $previous to $name"
    }
    set previous $name
    dict set clocks [clock_port [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {[string match *stage1* $previous]} {
    fail scan_chains "chain $chain ends on synchronizer stage $previous"
  }
  set reaches [expr {[lsearch -exact $::reached_ports "scan_out\[$chain\]"] >= 0}]
  if {!$reaches} {
    fail scan_chains "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$length > 1500 || $length == 0} {
    fail scan_chains "chain $chain has $length flops"
  }
  if {[dict size $clocks] != 1} {
    fail scan_chains "chain $chain mixes clocks [dict keys $clocks]"
  }
  set longest [expr {max($longest, $length)}]
  puts "     chain $chain: $length flops on [dict keys $clocks]"
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
if {$missing} {
  fail scan_chains "$missing scan flops are on no chain"
} else {
  pass "[dict size $scan_flops] scan flops on $chain_count chains, the longest $longest"
}

# the tiles' chains pass straight to top ports
if {$level eq "dbg_top"} {
  set passed 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "dbg_tile"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> way chain]} continue
      set net [$iterm getNet]
      set ports {}
      if {$net ne "NULL" && $way eq "out"} {
        driven_by_buffers $net
        set ports $::reached_ports
      }
      # an input pin: back through buffers and inverters to the port
      while {$net ne "NULL" && $way eq "in"} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {[llength $ports]} break
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$other getInst] getMaster] getName]]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
      }
      if {![llength [lsearch -all -glob $ports "scan_$way\\\[*\\\]"]]} {
        fail scan_chains "[$inst getName]/$pin does not reach a top scan port"
      } else {
        incr passed
      }
    }
  }
  pass "$passed tile scan pins on top ports"
}

# scan_en reaches every SE pin through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set reached 0
foreach iterm [driven_by_buffers $enable] {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    incr reached
  }
}
set direct [llength [load_of $enable]]
if {$reached < [dict size $scan_flops] || $direct > 64} {
  fail scan_enable "scan_en reaches $reached of [dict size $scan_flops] SE pins, with $direct loads on the port's own net"
} else {
  pass "scan_en reaches every SE pin through buffers, $direct loads on the port's net"
}

# timing from the flow's report of the stage
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set report [file join [file dirname $::env(DEF)] reports $stage.timing.rpt]
if {$stage eq "3_place"} {
  set timing_checks {placed_setup setup_worst_slack_ps "after placement"}
} else {
  set timing_checks {final_setup setup_worst_slack_ps "after routing" final_hold hold_worst_slack_ps "after routing"}
}
set checked_topics {utilization pins supply macros outline scan_chains scan_enable}
foreach {topic field when} $timing_checks {
  lappend checked_topics $topic
  if {![file exists $report]} {
    fail $topic "no timing report $report"
    continue
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp "$field (\\S+)" $text -> slack] || ![regexp {setup_tns_ps (\S+)} $text -> tns]} {
    fail $topic "no $field in $report"
  } elseif {$slack < 0} {
    fail $topic "$field $slack ps (setup TNS $tns ps) $when"
  } else {
    pass "$field $slack ps $when"
  }
}

# highest layer of a net's wires and vias, each shape counted
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}

proc highest_layer {net} {
  global decoder opcodes shapes
  set top 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
      switch $opcode {
        PATH {
          # the first point of a new path starts it and is no segment
          incr shapes -1
          set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
        }
        JUNCTION - SHORT - VWIRE {
          set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
        }
        POINT - POINT_EXT - RECT {
          incr shapes
        }
        VIA {
          incr shapes
          set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
        }
        TECH_VIA {
          incr shapes
          set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# routing: every signal net with two pins or more is wired, the router left no violation,
# every cell's supply pins are joined, and no signal or clock shape lies above the level's layers
if {$stage ne "3_place"} {
  lappend checked_topics routing supply_pins
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts "     unrouted: [$net getName]"
      }
    }
  }
  if {$unrouted} {
    fail routing "$unrouted nets are not routed"
  } else {
    pass "every signal net is routed"
  }
  set drc_report [file join [file dirname $::env(DEF)] reports $::env(DRC_STAGE).drc.rpt]
  if {![file exists $drc_report]} {
    fail routing "no router report $drc_report"
  } else {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^\s*violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      fail routing "$drc_report holds no violation that could be counted"
    } elseif {$violations} {
      fail routing "$violations router violations in $drc_report"
    } else {
      pass "no router violations"
    }
  }
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open_supply
        if {$open_supply <= 5} {
          puts "     open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_supply} {
    fail supply_pins "$open_supply supply pins are not joined to a supply net"
  } else {
    pass "every supply pin is joined"
  }

  # signal and clock wires, vias and patches on the level's layers
  lappend checked_topics routing_layers
  set walked 0
  set shapes 0
  set raised {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} continue
    incr walked
    set top [highest_layer $net]
    if {$top > $max_signal_layer} {
      dict set raised [$net getName] [[[ord::get_db_tech] findRoutingLayer $top] getName]
    }
  }
  if {[dict size $raised]} {
    set listed 0
    dict for {name layer} $raised {
      if {[incr listed] <= 5} {
        puts "     above M$max_signal_layer: $name on $layer"
      }
    }
    lassign $raised name layer
    fail routing_layers "net $name is routed on $layer above M$max_signal_layer, with [dict size $raised] net(s) above it in all"
  } else {
    pass "$walked signal and clock nets walked, $shapes wires, vias and patches at or below M$max_signal_layer"
  }
}

# a pending row of this script under which nothing fails
foreach key $pending {
  if {[regexp "^(\[a-z_\]+)_$level\$" $key -> topic] && $topic in $checked_topics && ![dict exists $missed $key]} {
    puts "FAIL pending row $key no longer fails: remove it"
    incr failures
  }
}

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "all passed, [dict size $missed] pending"
