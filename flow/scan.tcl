# plain flops and their scan twins
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    # keep the flop's name and connections on the twin
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# the clock port that reaches a flop, through clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
  }
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# a constant or buffer that is left with no load after a port is taken from it
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  if {$driver ne ""} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# chains: a list of {clock port, first chain number, chain count}
proc stitch_scan_chains {chains in_port out_port band_width} {
  set block [ord::get_db_block]

  # flops by clock, synchronizer second stages apart
  set flops [dict create]
  set follower [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(.*)stage2(.*)$} $name -> head tail]} {
      set first [$block findInst ${head}stage1$tail]
      if {$first ne "NULL"} {
        dict set follower ${head}stage1$tail $inst
        continue
      }
    }
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }

  foreach {clock first_chain count} [concat {*}$chains] {
    if {![dict exists $flops $clock]} {
      error "scan: no flop on clock $clock"
    }

    # serpentine order in vertical bands
    set keyed {}
    foreach inst [dict get $flops $clock] {
      lassign [flop_location $inst] x y
      set band [expr {int($x / $band_width)}]
      set along [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 2]
      lappend ordered $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend ordered [dict get $follower [$inst getName]]
      }
    }

    # equal shares, never parting a synchronizer
    set total [llength $ordered]
    set share [expr {($total + $count - 1) / $count}]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set port_index [expr {$first_chain + $chain}]
      set stop [expr {min($total, $start + $share)}]
      while {$stop < $total && [string match *stage2* [[lindex $ordered $stop] getName]]} {
        incr stop
      }
      set members [lrange $ordered $start [expr {$stop - 1}]]
      set start $stop
      if {![llength $members]} {
        error "scan: chain $port_index on $clock is empty"
      }

      set in_term [$block findBTerm "$in_port\[$port_index\]"]
      set out_term [$block findBTerm "$out_port\[$port_index\]"]
      set previous [$in_term getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set old [$out_term getNet]
      $out_term disconnect
      $out_term connect $previous
      remove_dead_driver $old
      puts "scan: chain $port_index on $clock, [llength $members] flops"
    }
  }
}
