fconfigure stdout -buffering line
set level $::env(LEVEL)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set checks {lef liberty netlist spef sdc}
if {[info exists ::env(CHECKS)] && $::env(CHECKS) ne ""} {
  set checks $::env(CHECKS)
}
set dir $::env(VIEWS)/$level
set platform_dir $::env(PLATFORM_DIR)
set failures 0
set passes 0

proc pass {name text} {
  puts "ok   $::level $name: $text"
  incr ::passes
}

proc fail {name text} {
  puts "FAIL $::level $name: $text"
  incr ::failures
}

proc finish {} {
  puts "check-views $::level $::mode: $::passes passed, $::failures failed"
  exit [expr {$::failures || !$::passes}]
}

# a command's messages as text, or the error that stopped it
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: $result"
  }
  return [list $code $text]
}

proc first_warning {text} {
  if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $text line]} {
    return $line
  }
  return ""
}

# every view of the level, present and not empty
set views [dict create \
  gds $dir/$level.gds lef $dir/$level.lef netlist $dir/$level.v spef $dir/$level.spef \
  sdc $dir/$level.$mode.sdc]
foreach corner {SS TT FF} {
  dict set views liberty_$corner $dir/${level}_$corner.lib
}
set missing {}
dict for {kind file} $views {
  if {![file isfile $file] || [file size $file] == 0} {
    fail files "$file is missing or empty"
    lappend missing $kind
  }
}
if {![llength $missing]} {
  pass files "[dict size $views] views present"
}

# kit and macro views that the netlist rests on
set kit_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set kit_libs $::env(CELL_LIBS)
if {$level eq "dbg_top"} {
  foreach ram {fakeram7_64x256 fakeram_256x64} {
    lappend kit_lefs $platform_dir/lef/$ram.lef
    lappend kit_libs $platform_dir/lib/NLDM/$ram.lib
  }
  lappend kit_lefs $::env(VIEWS)/dbg_tile/dbg_tile.lef
  lappend kit_libs $::env(VIEWS)/dbg_tile/dbg_tile_SS.lib
}
foreach file [concat $kit_lefs $kit_libs] {
  if {![file readable $file]} {
    fail files "$file, which the netlist is linked against, can't be read"
    finish
  }
}
foreach lef $kit_lefs {
  lassign [capture [list read_lef $lef]] code text
  if {$code} {
    fail files "$lef: [first_warning $text]"
    finish
  }
}
foreach lib $kit_libs {
  lassign [capture [list read_liberty $lib]] code text
  if {$code} {
    fail files "$lib: [first_warning $text]"
    finish
  }
}

# netlist, linked against the cells, the SRAMs and the tile
set linked 0
if {"netlist" in $missing} {
  fail netlist "no netlist to link"
} else {
  lassign [capture [list read_verilog [dict get $views netlist]]] code text
  if {!$code} {
    lassign [capture [list link_design $level]] code text
  }
  if {$code} {
    fail netlist "[dict get $views netlist] not linked: [first_warning $text]"
  } else {
    set linked 1
  }
}
if {$linked && "netlist" in $checks} {
  # taps, decaps and fill have no timing view in the kit
  set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
  set known [dict create]
  set unlinked [dict create]
  set physical 0
  set instances [get_cells -hierarchical *]
  foreach instance $instances {
    set master [get_property $instance ref_name]
    if {![dict exists $known $master]} {
      set timed [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
      set kind [expr {$timed ? "timed" : "unlinked"}]
      foreach pattern $physical_only {
        if {!$timed && [string match $pattern $master]} {
          set kind physical
        }
      }
      dict set known $master $kind
    }
    switch [dict get $known $master] {
      unlinked {dict incr unlinked $master}
      physical {incr physical}
    }
  }
  if {[dict size $unlinked]} {
    fail netlist "instances without a timing view: [lrange [dict keys $unlinked] 0 9]"
  } elseif {![llength $instances]} {
    fail netlist "no instance linked"
  } else {
    pass netlist "[llength $instances] instances linked, $physical of them taps, decaps and fill"
  }
}

# the level's ports, by bit
set ports {}
if {$linked} {
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports [get_full_name $port]
  }
  set ports [lsort -unique $ports]
}

proc compare {name what got against expected} {
  set extra {}
  set absent {}
  foreach item $got {
    if {$item ni $expected} {
      lappend extra $item
    }
  }
  foreach item $expected {
    if {$item ni $got} {
      lappend absent $item
    }
  }
  if {[llength $extra] || [llength $absent]} {
    fail $name "$what: [llength $absent] of the $against missing ([lrange $absent 0 4]), [llength $extra] not among them ([lrange $extra 0 4])"
    return 0
  }
  return 1
}

# abstract against the outline of the routed DEF and the netlist's ports
set lef_pins {}
if {"lef" in $checks || "liberty" in $checks} {
  if {"lef" in $missing} {
    fail lef "no abstract to read"
  } else {
    lassign [capture [list read_lef [dict get $views lef]]] code text
    set master [[ord::get_db] findMaster $level]
    if {$code || $master eq "NULL"} {
      fail lef "[dict get $views lef] holds no macro $level: [first_warning $text]"
    } else {
      set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
      set width [expr {double([$master getWidth]) / $units}]
      set height [expr {double([$master getHeight]) / $units}]
      set power {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend power [$mterm getName]
        } else {
          lappend lef_pins [$mterm getName]
        }
      }
      set lef_pins [lsort $lef_pins]
    }
  }
}
if {"lef" in $checks && $lef_pins ne ""} {
  set die ""
  if {[file readable $::env(DEF)]} {
    set handle [open $::env(DEF)]
    while {[gets $handle line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
      }
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        break
      }
    }
    close $handle
  }
  if {$die eq ""} {
    fail lef "no outline read from $::env(DEF)"
  } elseif {abs($width - [lindex $die 0]) > 0.0005 || abs($height - [lindex $die 1]) > 0.0005} {
    fail lef [format "abstract %.3f x %.3f um, outline %.3f x %.3f um" $width $height {*}$die]
  } elseif {[lsort $power] ne {VDD VSS}} {
    fail lef "supply pins [lsort $power], not VDD and VSS"
  } elseif {!$linked} {
    fail lef "no netlist to compare pins with"
  } elseif {[compare lef "abstract pins" $lef_pins "netlist ports" $ports]} {
    pass lef [format "%.3f x %.3f um as the outline, %d pins as the netlist's ports, VDD and VSS" \
      $width $height [llength $lef_pins]]
  }
}

# inputs that no cell reads, such as the register port's ignored address bits, have no arcs
set unread {}
if {$linked} {
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      lappend unread [get_full_name $port]
    }
  }
}

# the clock that the timing arcs of each port must relate to
proc port_clock {port} {
  if {$::level eq "dbg_top" && [regexp {^(reg_|rst_reg_n$|scan_(in|out)\[79\]$)} $port]} {
    return clk_reg
  }
  return clk
}
set clocks [expr {$level eq "dbg_top" ? {clk clk_reg} : {clk}}]

# each corner's timing view against the netlist's ports and the abstract's pins
if {"liberty" in $checks} {
  foreach corner {SS TT FF} {
    set name liberty_$corner
    if {$name in $missing} {
      fail $name "no view to read"
      continue
    }
    lassign [capture [list read_liberty [dict get $views $name]]] code text
    set library [sta::find_liberty ${level}_$corner]
    if {$code || $library eq "NULL" || [set cell [$library find_liberty_cell $level]] eq "NULL"} {
      fail $name "[dict get $views $name] holds no cell $level in library ${level}_$corner: [first_warning $text]"
      continue
    }
    set bits {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[sta::liberty_port_direction $port] in {power ground}} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [[$members next] name]
        }
        $members finish
      } else {
        lappend bits [$port name]
      }
    }
    $iterator finish
    set bits [lsort $bits]

    # related ports of every arc, by bit
    set related [dict create]
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL" || [$arcs to] eq "NULL"} {
        continue
      }
      set from [[$arcs from] name]
      set to [[$arcs to] name]
      dict lappend related $to $from
      dict lappend related $from $to
    }
    set wrong {}
    foreach bit $bits {
      if {$bit in $clocks} {
        continue
      }
      set found {}
      if {[dict exists $related $bit]} {
        set found [lsort -unique [dict get $related $bit]]
      }
      set expected [port_clock $bit]
      # test_mode is held by case analysis in the mode that the views are timed in
      if {$bit eq "test_mode" || $bit in $unread} {
        set expected {}
      } elseif {$bit eq "scan_en" && $level eq "dbg_top"} {
        set expected $clocks
      }
      if {$found ne $expected} {
        lappend wrong "$bit ([join $found ,])"
      }
    }
    set good 1
    if {$linked} {
      set good [compare $name "Liberty pins" $bits "netlist ports" $ports]
    } else {
      fail $name "no netlist to compare pins with"
      set good 0
    }
    if {$good && $lef_pins ne ""} {
      set good [compare $name "Liberty pins" $bits "abstract pins" $lef_pins]
    } elseif {$good} {
      fail $name "no abstract to compare pins with"
      set good 0
    }
    if {[llength $wrong]} {
      fail $name "[llength $wrong] ports whose arcs miss their clock: [lrange $wrong 0 4]"
    } elseif {$good} {
      pass $name "[llength $bits] pins as the netlist and the abstract, each timed against its clock but test_mode and [llength $unread] unread inputs"
    }
  }
}

# parasitics on the netlist
if {"spef" in $checks} {
  if {"spef" in $missing || !$linked} {
    fail spef "no parasitics or no netlist to annotate"
  } else {
    lassign [capture [list read_spef [dict get $views spef]]] code text
    lassign [capture {report_parasitic_annotation -report_unannotated}] code2 annotation
    set warning [first_warning $text]
    if {$code || $warning ne ""} {
      fail spef "[dict get $views spef]: $warning"
    } elseif {$code2 || ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
              || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail spef "report_parasitic_annotation not understood: [string range $annotation 0 200]"
    } else {
      # an output that drives nothing, such as an adder's unused carry, has no wire to annotate
      set bare {}
      set unloaded 0
      foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          set pin [get_ports -quiet $name]
          set net [get_nets -quiet $name]
        }
        set loads 0
        if {$net ne ""} {
          foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            if {[get_full_name $other] ne $name} {
              incr loads
            }
          }
        }
        if {$pin eq "" || $loads} {
          lappend bare $name
        } else {
          incr unloaded
        }
      }
      if {[llength $bare] + $unloaded != $unannotated + $partial} {
        fail spef "report_parasitic_annotation listed [expr {[llength $bare] + $unloaded}] drivers, not [expr {$unannotated + $partial}]"
      } elseif {[llength $bare]} {
        fail spef "[llength $bare] loaded drivers not fully annotated: [lrange $bare 0 4]"
      } else {
        pass spef "every loaded net annotated, $unloaded drivers without a load left bare"
      }
    }
  }
}

# hand-off constraints, read on the netlist as they are
if {"sdc" in $checks} {
  set file [dict get $views sdc]
  if {"sdc" in $missing || !$linked} {
    fail sdc_$mode "no constraints or no netlist to read them on"
  } else {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*source\s.*$} $text line] || [regexp -line {^.*-reference_pin.*$} $text line]} {
      fail sdc_$mode "$file does not stand alone: [string range $line 0 120]"
    } elseif {![regexp -line {^# clk [-\d.]+ ps \(late at SS\) in -max delays, [-\d.]+ ps \(early at FF\) in -min delays$} $text]} {
      fail sdc_$mode "$file states no clock insertion delay"
    } else {
      lassign [capture [list read_sdc $file]] code messages
      set warning [first_warning $messages]
      if {$code || $warning ne ""} {
        fail sdc_$mode "$file: $warning"
      } else {
        pass sdc_$mode "read with no warning, [llength [all_clocks]] clocks"
      }
    }
  }
}

finish
