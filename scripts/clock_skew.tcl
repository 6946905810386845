# port budgets play no part in skew, so they are left at the ideal clock edge to save the time of measuring it
set ports_timed 0
source [file join [file dirname [info script]] flat_read.tcl]

# the specification's skew across both levels, in ps, which SKEW_LIMIT can lower but not raise
set limit 120.0
if {[info exists ::env(SKEW_LIMIT)] && $::env(SKEW_LIMIT) ne ""} {
  set limit [expr {min($limit, double($::env(SKEW_LIMIT)))}]
}

if {$clocks ne "propagated"} {
  puts "FAIL $session: clocks are ideal, so no skew can be measured"
  exit 1
}

# registers that launch into and capture from every tile boundary pin but the clock
set boundary {}
foreach pin [get_pins -of_objects $tiles] {
  if {[string match */clk [get_full_name $pin]]} {
    continue
  }
  set launches [lmap cell [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled] {get_full_name $cell}]
  set captures [lmap cell [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled] {get_full_name $cell}]
  lappend boundary [list [get_full_name $pin] $launches $captures]
}
puts "boundary: [llength $boundary] tile pins traced to their launching and capturing cells"

proc group_of {name} {
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  return dbg_top
}

foreach clock [all_clocks] {
  set name [get_name $clock]

  # arrival of every rising-edge register, midway between early and late
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set groups {}
  set arrivals {}
  set missing {}
  set lowest {}
  set highest {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend missing [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set arrivals [get_full_name [$pin instance]] $arrival
    set group [group_of [get_full_name $pin]]
    dict lappend groups $group $arrival
    if {$lowest eq "" || $arrival < [lindex $lowest 0]} {
      set lowest [list $arrival [get_full_name $pin]]
    }
    if {$highest eq "" || $arrival > [lindex $highest 0]} {
      set highest [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $missing]} {
    fail clock_skew_${name}_$corner "$session $name: no clock arrival at [llength $missing] register(s), such as [lindex $missing 0]"
  }
  if {![dict size $groups]} {
    fail clock_skew_${name}_$corner "$session $name: no register found"
    continue
  }

  # arrival by level and copy
  puts [format "\n%s %s: clock arrival at the registers (ps)" $session $name]
  puts [format "  %-8s %8s %8s %8s %8s" group registers min mean max]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-8s %8d %8.1f %8.1f %8.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }

  # The spread over every register of both levels bounds the skew of any pair, within a level or
  # across a tile boundary, so it is the figure held to the limit. The rest is detail.
  set spread [expr {[lindex $highest 0] - [lindex $lowest 0]}]
  set line [format "%s %s: skew across the hierarchy %.1f ps, the spread over %d registers of both levels from %s (%.1f) to %s (%.1f), against %.0f ps" \
    $session $name $spread [dict size $arrivals] [lindex $lowest 1] [lindex $lowest 0] [lindex $highest 1] [lindex $highest 0] $limit]
  if {$spread > $limit} {
    fail clock_skew_${name}_$corner $line
  } else {
    pass $line
  }

  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "  %s %s: spread inside %s %.1f ps" $session $name $group \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }

  # pairs across a tile boundary, registers of this clock only
  if {[llength [dict keys $groups u_tile*]] == 0} {
    puts "  $session $name: no tile register on this clock"
    continue
  }
  set worst ""
  foreach entry $boundary {
    lassign $entry pin launches captures
    foreach launch $launches {
      if {![dict exists $arrivals $launch]} {
        continue
      }
      foreach capture $captures {
        if {![dict exists $arrivals $capture]} {
          continue
        }
        set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew $launch $capture $pin]
        }
      }
    }
  }
  if {$worst eq ""} {
    fail clock_skew_${name}_${corner}_boundary "$session $name: no register to register path across a tile boundary found"
    continue
  }
  lassign $worst skew launch capture pin
  puts [format "  %s %s: worst pair across a tile boundary %.1f ps, from %s to %s through %s" \
    $session $name $skew $launch $capture $pin]
}

finish "clock skew $session"
