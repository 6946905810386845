# drivers that the parasitics leave out, split into those with a load and the rest by cell and pin
proc drivers_without_parasitics {} {
  sta::redirect_string_begin
  set code [catch {report_parasitic_annotation -report_unannotated} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error "report_parasitic_annotation: $message"
  }

  # The drivers without parasitics are listed one a line. The partly annotated ones are counted, and
  # their lines, which may carry their bare loads too, serve only as examples.
  set stated [dict create]
  set names [dict create unannotated {} partial {}]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers?\.$} $line -> count]} {
      set section unannotated
      dict set stated $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers?\.$} $line -> count]} {
      set section partial
      dict set stated $section $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      dict lappend names $section $name
    } elseif {[string trim $line] ne ""} {
      error "report_parasitic_annotation: line not understood: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $stated $section]} {
      error "report_parasitic_annotation: no count of $section drivers"
    }
  }
  if {[llength [dict get $names unannotated]] != [dict get $stated unannotated]} {
    error "report_parasitic_annotation: [dict get $stated unannotated] drivers without parasitics stated, [llength [dict get $names unannotated]] listed"
  }
  if {[dict get $stated partial] && ![llength [dict get $names partial]]} {
    error "report_parasitic_annotation: [dict get $stated partial] partly annotated drivers stated, none listed"
  }

  # loads anywhere in the hierarchy, output ports included
  set loaded {}
  set unloaded [dict create]
  foreach name [dict get $names unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_parasitic_annotation: driver $name not found"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend loaded $name
    } else {
      set kind "input port"
      if {![$pin is_top_level_port]} {
        set kind "[get_property [get_cells -of_objects $pin] ref_name]/[lindex [split $name /] end]"
      }
      dict lappend unloaded $kind $name
    }
  }
  dict create unannotated [dict get $stated unannotated] partial [dict get $stated partial] \
    partial_examples [dict get $names partial] loaded $loaded unloaded $unloaded
}

# one line a cell and pin, with an example
proc report_unloaded_drivers {found prefix} {
  dict for {kind names} [dict get $found unloaded] {
    puts [format "%s%5d %-28s such as %s" $prefix [llength $names] $kind [lindex $names 0]]
  }
}
