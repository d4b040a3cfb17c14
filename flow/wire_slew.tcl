# Slew repair on the routed database, from extracted parasitics.
#
# The resizer's design repair reads the extracted slews, but plans its cures
# without wires (EST-0027: with parasitics read from SPEF it has no estimate
# of a new net), so a net whose slew comes from its wire keeps it: a strong
# driver whose loads are spread far along a resistive wire, or a weak driver
# at the end of a long one.
#
# Each net with a load pin over the target is mended in one of two ways:
#  - its driver takes the smallest stronger cell of its kind (same threshold,
#    same pins) that brings every load under the target. A resized driver
#    keeps its net's extracted wires, so the figure is read, not estimated;
#  - failing that, the loads over the target move behind a new buffer at
#    their centre, which leaves the driver one load where they were.
# A clock gate is never resized or moved here; a load that is a kept cell
# is released for the buffer's insertion alone.

# Worst slew (ps) over the load pins of a net, from the timer
proc wire_slew_worst_load {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A drive strength from its name: x12 is 12, xp67 is 0.67, x6p67 is 6.67.
proc wire_slew_drive {whole fraction} {
  set drive [expr {$whole eq "" ? 0.0 : double($whole)}]
  if {$fraction ne ""} {
    set drive [expr {$drive + double("0.[string range $fraction 1 end]")}]
  }
  return $drive
}

proc wire_slew_pin_names {cell} {
  lsort -unique [lmap pin [get_lib_pins */$cell/*] {get_property $pin name}]
}

# Stronger cells of the driver's kind, weakest first: same name up to the
# drive, same threshold suffix, same pins, not excluded from use.
proc wire_slew_stronger_cells {inst_name} {
  set inst [get_cells $inst_name]
  set master [get_property $inst ref_name]
  if {![regexp {^([A-Z0-9]+)x([0-9]*)(p[0-9]+)?([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} $master -> kind whole fraction flavour suffix]} {
    return {}
  }
  set drive [wire_slew_drive $whole $fraction]
  set pins [wire_slew_pin_names $master]
  set found {}
  foreach name [lsort -unique [lmap cell [get_lib_cells -quiet */${kind}x*${suffix}] {get_property $cell name}]] {
    if {[get_property [lindex [get_lib_cells */$name] 0] dont_use] || $name eq $master} {
      continue
    }
    if {![regexp {^([A-Z0-9]+)x([0-9]*)(p[0-9]+)?([A-Za-z]*)(_ASAP7_75t_[A-Z]+)$} $name -> k w f fl s] || $k ne $kind} {
      continue
    }
    set d [wire_slew_drive $w $f]
    if {$d <= $drive || [wire_slew_pin_names $name] ne $pins} {
      continue
    }
    lappend found [list $d $name]
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# target_ps: the slew that every load must stay under. Returns a list of
# lines, one a net, naming what was done.
proc repair_wire_slew {target_ps buffer_cell} {
  set block [ord::get_db_block]
  set done {}
  set nets {}
  foreach pin [get_pins -hierarchical -quiet * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set serial 0
  foreach net_name [dict keys $nets] {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "slew repair: net $net_name has [llength $driver] drivers"
    }
    set driver_inst [get_full_name [get_cells -of_objects $driver]]
    # A tie cell's output is a constant, which sign-off does not check.
    if {[llength [get_pins -quiet -of_objects [get_cells $driver_inst] -filter "direction == input"]] == 0} {
      continue
    }
    set before [wire_slew_worst_load $net]
    set master [get_property [get_cells $driver_inst] ref_name]
    if {[[sta::sta_to_db_inst [get_cells $driver_inst]] isDoNotTouch]} {
      lappend done [format "%s: driver %s (%s) is a kept cell, left at %.1f ps" $net_name $driver_inst $master $before]
      continue
    }
    set mended 0
    if {![string match ICG* $master]} {
      foreach cell [wire_slew_stronger_cells $driver_inst] {
        replace_cell [get_cells $driver_inst] $cell
        set after [wire_slew_worst_load $net]
        if {$after <= $target_ps} {
          lappend done [format "%s: driver %s from %s to %s, worst load %.1f to %.1f ps" \
            $net_name $driver_inst $master $cell $before $after]
          set mended 1
          break
        }
      }
      if {!$mended} {
        replace_cell [get_cells $driver_inst] $master
      }
    }
    if {$mended} {
      continue
    }
    # Loads over the target behind a new buffer at their centre
    set far {}
    set x 0
    set y 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $pin slew_max] > $target_ps} {
        lappend far $pin
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    set count [llength $far]
    set location [list [um [expr {round($x / $count)}]] [um [expr {round($y / $count)}]]]
    set kept {}
    foreach pin $far {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
      }
    }
    incr serial
    set name wire_slew_$serial
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far -location $location \
      -buffer_name $name -net_name ${name}_net
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    lappend done [format "%s: driver %s (%s), %d loads over the target (worst %.1f ps) behind %s %s at %s" \
      $net_name $driver_inst $master $count $before $name $buffer_cell $location]
  }
  return $done
}
