set ports_timed 1
source [file join [file dirname [info script]] flat_read.tcl]

# setup at the slow corner, hold at the fast one
set delay [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $delay]
set key flat_timing_${mode}_$corner

# endpoints that no clock times, unless a max delay times them from an unclocked port
set text [capture {check_setup -verbose -unconstrained_endpoints -no_clock}]
set category ""
set untimed {}
set max_delay_only {}
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (\S+)} $line -> category]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[catch {sta::find_pin $name} pin]} {
    set pin ""
  }
  if {$category eq "unconstrained" && $pin ne "NULL" && $pin ne ""} {
    set paths [capture [list report_checks -to $pin -path_delay max -format end]]
    if {![string match "*No paths found*" $paths]} {
      lappend max_delay_only $name
      continue
    }
  }
  lappend untimed "$name ($category)"
}
foreach name $max_delay_only {
  puts "  timed by a max delay alone: $name"
}
foreach name [lrange $untimed 0 19] {
  puts "  $name"
}
if {[llength $untimed]} {
  fail flat_unconstrained_${mode}_$corner "$session: [llength $untimed] unconstrained endpoint(s) or unclocked register pin(s)"
} else {
  pass "$session: every endpoint constrained, every register clocked"
}

# worst slack, total and count
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set failing [sta::endpoint_violation_count $delay]
set text [format "%s %s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoint(s)" $session $check $worst $total $failing]
if {$worst < 0} {
  fail $key $text
} else {
  pass $text
}

# worst paths across a tile boundary
set boundary [get_pins -of_objects $tiles]
puts "\n$session $check: worst paths through a dbg_tile boundary"
report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -through $boundary -format full_clock -fields {fanout cap slew} -digits 1

puts "\n$session $check: worst paths"
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end

finish "flat timing $session"
