# tapcell can leave row pieces in the channels and beside the SRAMs without a tap, so every
# stretch of a row longer than the tap reach gets one here
set tap_reach 20.0
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  set row_taps {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $low && $x < $high} {
        lappend row_taps $x
      }
    }
  }

  # stretches from the row's start, between taps, and to its end
  set reach [expr {int($tap_reach * 1000)}]
  set needed {}
  set last [expr {$low - $reach}]
  foreach x [lsort -integer $row_taps] {
    if {$x - $last > 2 * $reach} {
      lappend needed [expr {($last + $x) / 2}]
    }
    set last $x
  }
  if {$high - $last > $reach} {
    lappend needed [expr {min($last + $reach, $high - $tap_width)}]
  }

  set site [[$row getSite] getWidth]
  foreach x $needed {
    set x [expr {$low + (($x - $low) / $site) * $site}]
    set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "floorplan: $added taps added in short rows"
