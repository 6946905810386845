fconfigure stdout -buffering line
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(WORK_DIR)
set source_sdc constraints/$level.$mode.sdc
file mkdir $out_dir

proc capture {command {warnings_fail 0}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    puts "FAIL $command: $result"
    exit 1
  }
  if {$warnings_fail && [regexp -line {^Warning.*$} $text line]} {
    puts "FAIL $::level $::mode: $line"
    exit 1
  }
  return $text
}

# routed netlist and parasitics at the session's corner
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
set text [capture [list link_design $level]]
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
foreach {line module} [regexp -all -inline {module (\S+) not found} $text] {
  set known 0
  foreach pattern $physical_only {
    if {[string match $pattern $module]} {
      set known 1
    }
  }
  if {!$known} {
    puts "FAIL $level: $module has no timing view"
    exit 1
  }
}
capture [list read_spef $::env(SPEF)]

# the constraints as sign-off reads them, with port budgets against the built tree
set ::clock_tree_built 1
capture [list read_sdc $source_sdc] 1
set raw $out_dir/$level.$mode.$corner.sdc
write_sdc -no_timestamp -digits 4 $raw

# clock arrival at each register that a port budget refers to, early and late
set latency [open $out_dir/$level.$mode.$corner.latency w]
set handle [open $raw]
set written [read $handle]
close $handle
set pins {}
foreach {line clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*? -reference_pin \[get_pins \{(\S+)\}\]} $written] {
  if {[dict exists $pins $clock]} {
    if {[dict get $pins $clock] ne $pin} {
      puts "FAIL $level $mode $corner: $clock budgets refer to both [dict get $pins $clock] and $pin"
      exit 1
    }
    continue
  }
  dict set pins $clock $pin
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  puts $latency [list $clock $pin $early $late]
  puts [format "%s %s %s: %s budgets from %s, clock at %.1f ps early, %.1f ps late" \
    $level $mode $corner $clock $pin $early $late]
}
close $latency
if {![dict size $pins]} {
  puts "FAIL $level $mode $corner: no port budget refers to a register"
  exit 1
}

# the hand-off file counts each budget of the slow session's constraints from the clock at its
# port. A -max budget adds the slow corner's late insertion delay and a -min budget the fast
# corner's early one, so that setup at SS and hold at FF come out as sign-off reads them.
if {$corner ne "FF"} {
  exit 0
}
foreach side {SS FF} {
  set handle [open $out_dir/$level.$mode.$side.latency]
  foreach entry [split [string trim [read $handle]] \n] {
    lassign $entry clock pin early late
    dict set arrival $side $clock [list $early $late]
  }
  close $handle
}
set handle [open $out_dir/$level.$mode.SS.sdc]
set lines [split [read $handle] \n]
close $handle

set out [open $::env(SDC_OUT) w]
puts $out "# written by scripts/write_handoff_sdc.tcl from $source_sdc, on the routed netlist and parasitics"
puts $out "# port delays count from the clock at its port and assume these insertion delays to the registers:"
dict for {clock times} [dict get $arrival SS] {
  puts $out [format "# %s %.1f ps (late at SS) in -max delays, %.1f ps (early at FF) in -min delays" \
    $clock [lindex $times 1] [lindex [dict get $arrival FF $clock] 0]]
}
set resolved 0
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{\S+\}\] (.*)$} \
      $line -> direction value clock options ports]} {
    if {"-max" in $options} {
      set latency [lindex [dict get $arrival SS $clock] 1]
    } else {
      set latency [lindex [dict get $arrival FF $clock] 0]
    }
    set shift [expr {$direction eq "input" ? $latency : -$latency}]
    set line [format "set_%s_delay %.1f -clock \[get_clocks {%s}\] %s %s" \
      $direction [expr {$value + $shift}] $clock $options $ports]
    incr resolved
  }
  if {[string match "*-reference_pin*" $line]} {
    puts "FAIL $level $mode: reference pin left in: $line"
    exit 1
  }
  puts $out $line
}
close $out
puts "$level $mode: $resolved port delays resolved into $::env(SDC_OUT)"
