# Well taps and power grid
source [file dirname [info script]]/load.tcl

load_stage 2_3_pins
set block [ord::get_db_block]

# taps, with the rows cut around the macros
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $min_row_width
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [dbu $min_row_width]} {
    fail "row [$row getName] is [um [[$row getBBox] dx]] um long, too short for a tap"
  }
}

# Keep logic off the pin side of every macro, to leave room near it for the
# hold buffers that the macro inputs will need. The blockages stay in every
# later stage, and hold is repaired with them in place. Each band stops at the endcaps beside the macro, and the rows and taps run on
# under it, so it is cut around those taps too.
proc subtract {pieces box} {
  set kept {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    set bx1 [$box xMin]
    set by1 [$box yMin]
    set bx2 [$box xMax]
    set by2 [$box yMax]
    if {$bx2 <= $x1 || $bx1 >= $x2 || $by2 <= $y1 || $by1 >= $y2} {
      lappend kept $piece
      continue
    }
    foreach rect [list [list $x1 $y1 $x2 $by1] [list $x1 $by2 $x2 $y2] \
        [list $x1 [expr {max($y1, $by1)}] $bx1 [expr {min($y2, $by2)}]] \
        [list $bx2 [expr {max($y1, $by1)}] $x2 [expr {min($y2, $by2)}]]] {
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx2 > $rx1 && $ry2 > $ry1} {
        lappend kept $rect
      }
    }
  }
  return $kept
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lappend taps [$inst getBBox]
  }
}
set bands 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set reach [dbu [expr {$macro_row_halo + 0.5}]]
  set inner $edge
  set inside {}
  foreach tap $taps {
    if {[$tap yMax] <= [$box yMin] || [$tap yMin] >= [$box yMax]} {
      continue
    }
    if {$west && [$tap xMax] > $edge - $reach && [$tap xMin] < $edge} {
      set inner [expr {min($inner, [$tap xMin])}]
    } elseif {!$west && [$tap xMin] < $edge + $reach && [$tap xMax] > $edge} {
      set inner [expr {max($inner, [$tap xMax])}]
    } else {
      lappend inside $tap
    }
  }
  if {$west} {
    set pieces [list [list [expr {$edge - [dbu $pin_side_keepout]}] [$box yMin] $inner [$box yMax]]]
  } else {
    set pieces [list [list $inner [$box yMin] [expr {$edge + [dbu $pin_side_keepout]}] [$box yMax]]]
  }
  foreach tap $inside {
    set pieces [subtract $pieces $tap]
  }
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece
  }
  incr bands [llength $pieces]
}
puts "pin-side keep-outs: $bands blockages beside $macros macros, cut around the taps"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M6 pitch is short enough that every 6 um bank RAM is crossed
# by a whole strap of each net within its supply bars. M7 straps join M6 to
# the M8 straps. In r08 the M8 straps reached down to M5 through M6 and M7
# patches instead, which broke the deck's maximum M6 width (M6.W.2) and the
# M7 enclosure of V7 (V7.M7.EN.1) at every crossing, and left the spine fed
# sideways along M6, with 5.6% of static drop at its RAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.05 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.45 -pitch 8.1 -offset 2.73
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts its cuts 34 nm apart, against the deck's 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Spine. The macros' M4 supply bars are strapped on M5 at five times the core
# density, since the fourteen macros draw about 30 mW in a 29 um wide column.
set spine {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend spine [$inst getName]
  }
}
define_pdn_grid -name spine -voltage_domains CORE -macro -instances $spine -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid spine -layers {M4 M5}
add_pdn_connect -grid spine -layers {M5 M6}

pdngen

check_supplies
write_stage 2_4_pdn
