# Macro spine on the vertical centre line
source [file dirname [info script]]/load.tcl

load_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]

# M4 tracks, which the macro pins must meet
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step

# The A column's right edges and the B column's left edges meet on the
# centre line, taken on the 0.432 um step from the core's edge.
set step [dbu 0.432]
set centre_x [expr {[$core xMin] + $step * round(([$core dx] / 2.0) / $step)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

proc find_macro {side wrapper} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match *u_subch_$side*$wrapper*u_macro [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro for u_subch_$side $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# A gap between stacked macros keeps the wire on a macro's lowest pin clear
# of the macro below: in r08 the router left M4 spacing violations there.
set spine_height [dbu [expr {$spine_gap * ([llength $spine_order] - 1)}]]
foreach wrapper $spine_order {
  set inst [find_macro a $wrapper]
  incr spine_height [[$inst getMaster] getHeight]
}
set bottom [expr {([$core yMin] + [$core yMax] - $spine_height) / 2 + [dbu $spine_shift_y]}]

# Stack each column from the south, bank RAM 3 first, each macro lifted to
# the next position that puts its pins on M4 tracks.
foreach side {a b} orient {R0 MY} {
  set y $bottom
  foreach wrapper [lreverse $spine_order] {
    set inst [find_macro $side $wrapper]
    set master [$inst getMaster]
    set pin_y {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    set offset [expr {($y + $pin_y - $track_origin) % $track_step}]
    if {$offset != 0} {
      incr y [expr {$track_step - $offset}]
    }
    if {$side eq "a"} {
      set x [expr {$centre_x - [$master getWidth]}]
    } else {
      set x $centre_x
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "[$inst getName] [$master getName] $orient at ([um $x], [um $y])"
    incr y [expr {[$master getHeight] + [dbu $spine_gap]}]
  }
  if {$y > [$core yMax]} {
    fail "the spine of u_subch_$side does not fit in the core height"
  }
}

check_macros
write_stage 2_2_macros
