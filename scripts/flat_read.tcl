fconfigure stdout -buffering line
set corner $::env(CORNER)
set mode $::env(MODE)
set clocks propagated
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) ne ""} {
  set clocks $::env(CLOCKS)
}
set failures 0
set session "$mode $corner"

# misses that signoff/pending lists, by key, are printed and do not fail
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([^#\s]\S*)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc fail {key text} {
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

proc finish {name} {
  if {$::failures} {
    puts "$name: FAIL, $::failures miss(es) not listed in signoff/pending"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# messages of a command as text, ending the check on an error
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    puts $text
    puts "FAIL $command: $result"
    exit 1
  }
  return $text
}

foreach name {TOP_NETLIST TILE_NETLIST CELL_LIBS SRAM_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {$corner ni {SS TT FF} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  puts "FAIL CORNER $corner, MODE $mode or CLOCKS $clocks is none of SS TT FF, func shift, propagated ideal"
  exit 1
}
set sdc constraints/dbg_top.$mode.sdc
foreach file [concat $::env(TOP_NETLIST) $::env(TILE_NETLIST) $sdc] {
  if {![file readable $file]} {
    puts "FAIL $file can't be read"
    exit 1
  }
}

# kit views at the session's corner
foreach lib [string map [list _SS_ _${corner}_] $::env(CELL_LIBS)] {
  capture [list read_liberty $lib]
}
# the SRAMs have a typical view only, read at every corner
foreach lib $::env(SRAM_LIBS) {
  capture [list read_liberty $lib]
}
puts "note: the SRAMs are timed from their typical view at corner $corner, so paths through them are estimates"

# both levels, linked flat
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
set link_text [capture {link_design dbg_top}]

# taps and fill have no timing view and are left out, every other missing cell fails
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set unlinked {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_text] {
  set excused 0
  foreach pattern $physical_only {
    if {[string match $pattern $module]} {
      set excused 1
    }
  }
  if {!$excused && $module ni $unlinked} {
    lappend unlinked $module
  }
}
foreach module $unlinked {
  set count [llength [get_cells -hierarchical -filter "ref_name == $module" *]]
  puts "FAIL $session: $count instance(s) of $module have no timing view"
}
set tiles [get_cells -filter "ref_name == dbg_tile" *]
if {[llength $tiles] != 8} {
  puts "FAIL $session: [llength $tiles] dbg_tile instances linked, 8 expected"
  set unlinked dbg_tile
}

# timing with cells missing would be wrong, so the check stops here
if {[llength $unlinked]} {
  puts "flat $session: FAIL, design not fully linked"
  exit 1
}
puts "design: dbg_top with [llength $tiles] dbg_tile copies, [llength [get_cells -hierarchical *]] instances, corner $corner, mode $mode, clocks $clocks"

# parasitics, the tile's once for every copy
proc read_parasitics {spef args} {
  if {![file readable $spef]} {
    puts "FAIL $spef can't be read"
    exit 1
  }
  set text [capture [concat read_spef $args [list $spef]]]
  set warnings [regexp -all -line {^Warning} $text]
  # parasitics that don't fit the netlist would give wrong timing, so the check stops here
  if {$warnings} {
    puts [string range $text 0 2000]
    puts "FAIL $::session: $warnings warning(s) reading [string trim "$spef $args"]"
    puts "flat $::session: FAIL, parasitics don't fit the netlist"
    exit 1
  }
}
foreach level {TOP TILE} {
  if {![info exists ::env(${level}_SPEF)] || $::env(${level}_SPEF) eq ""} {
    puts "note: no parasitics for [string tolower $level]-level nets, which are timed with pin loads only"
    set ::env(${level}_SPEF) ""
  }
}
if {$::env(TOP_SPEF) ne ""} {
  read_parasitics $::env(TOP_SPEF)
  puts "parasitics: dbg_top from $::env(TOP_SPEF)"
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_parasitics $::env(TILE_SPEF) -path [get_full_name $tile]
  }
  puts "parasitics: every dbg_tile copy from $::env(TILE_SPEF)"
}
if {$::env(TOP_SPEF) ne "" || $::env(TILE_SPEF) ne ""} {
  puts "note: parasitics are the router's extraction, which reads short nets with more capacitance than the sign-off command's, so hold can read a few ps better here"
}

# Drivers left out of the parasitics must have no load. Such an output (an adder's unused carry or
# sum, an SRAM read bit that no logic takes) has no wire to extract and starts no path, and its
# cell's other arcs do not depend on it, so it is timed with no wire and nothing is lost.
source [file join [file dirname [info script]] parasitic_annotation.tcl]
if {[catch {drivers_without_parasitics} annotation]} {
  puts "FAIL $session: $annotation"
  puts "flat $session: FAIL, parasitic annotation not read"
  exit 1
}
set unannotated [dict get $annotation unannotated]
set loaded [dict get $annotation loaded]
set partial [dict get $annotation partial]
puts "parasitics: $unannotated driver(s) without parasitics, [llength $loaded] of them with a load, $partial partly annotated"
report_unloaded_drivers $annotation "parasitics:   no load "
if {$::env(TOP_SPEF) ne "" && $::env(TILE_SPEF) ne ""} {
  foreach name [lrange [concat $loaded [dict get $annotation partial_examples]] 0 9] {
    puts "  lacks parasitics on a loaded net: $name"
  }
  if {[llength $loaded] || $partial} {
    puts "FAIL $session: [llength $loaded] loaded driver(s) without parasitics and $partial partly annotated"
    puts "flat $session: FAIL, parasitics don't cover the netlist"
    exit 1
  }
  pass "$session: every driver with a load has parasitics"
} else {
  puts "note: loaded drivers without parasitics are not judged, since a level's parasitics were not given"
}

# constraints of the mode, with port budgets that follow the tree as in sign-off where ports are timed
if {$clocks eq "propagated" && $ports_timed} {
  set ::clock_tree_built 1
  puts "note: the mean clock arrival that port budgets count from also takes the SRAMs' clock pins, which the sign-off command leaves out, so ports may count from another register"
}
set sdc_text [capture [list source $sdc]]
foreach line [regexp -all -inline -line {^Warning.*$} $sdc_text] {
  fail flat_constraints_$mode "$session: $line"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: ideal clocks, so clock tree delays of both levels are left out"
}
