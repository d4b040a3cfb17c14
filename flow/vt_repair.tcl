# Setup repair on the routed database by threshold swaps alone
source [file dirname [info script]]/load.tcl

load_corner_stage 5_4_reroute {ss ff}
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $dont_use
file mkdir $build/reports

# A fresh route of the repaired design does not give back the repair's
# slack (r13: +0.2 ps after the repair, -38.4 ps rerouted). An LVT, RVT and
# SLVT cell of one function have the same outline and pins, and differ only
# in their implant layers, so a swap leaves every wire valid and needs no
# route.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/5_5_vt_before.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set report $build/reports/5_5_vt.rpt
file delete $report
report_corner_slack "rerouted, before threshold swaps" $report
report_corner_slack "rerouted, before threshold swaps"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The resizer reports each swapped cell's nets to the global router, which
# must hold the routed design's guides (without them it crashed in
# addDirtyNet). Nothing is routed again, so the incremental route is not
# ended.
set_route_layers
global_route -resistance_aware -start_incremental

# The margin covers the difference between the flow's timer and sign-off's.
set vt_setup_margin 5
repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -max_passes 50 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_corner_slack "after threshold swaps" $report
report_corner_slack "after threshold swaps"

# Hold cannot be repaired here without routing, so it is only reported, in
# func mode and in shift mode with scan_en free.
unset_case_analysis [get_ports $scan_enable_port]
report_corner_slack "after threshold swaps, scan_en free" $report
set_case_analysis 0 [get_ports $scan_enable_port]
read_constraints $::env(FLOW_SHIFT_SDC)
unset_case_analysis [get_ports $scan_enable_port]
report_corner_slack "shift mode, after threshold swaps" $report
report_corner_slack "shift mode, after threshold swaps"

# Every change must be a swap to a master of the same outline, pins and
# function, named as the kit names its thresholds.
set swaps {}
set other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend other "$name added"
    continue
  }
  set was [dict get $before $name]
  dict unset before $name
  if {$was eq $now} {
    continue
  }
  set old_master [lindex $was 0]
  set new_master [lindex $now 0]
  regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} old_function
  regsub {_ASAP7_75t_(R|L|SL)$} $new_master {} new_function
  if {[lrange $was 1 2] ne [lrange $now 1 2] || $old_function ne $new_function} {
    lappend other "$name $was to $now"
    continue
  }
  lappend swaps $name $new_master
}
foreach name [dict keys $before] {
  lappend other "$name removed"
}
if {[llength $other] > 0} {
  fail "[llength $other] changes other than threshold swaps, first: [lindex $other 0]"
}

# Extraction rewrote the wires of this session (the router's patch shapes
# are gone), so the swaps are made on a second copy of the routed database,
# which is written as the checkpoint.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_4_reroute.odb
set routed_block [[$routed getChip] getBlock]
set counts {}
foreach {name master_name} $swaps {
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "no $name or $master_name in the routed database"
  }
  if {![$inst swapMaster $master]} {
    fail "swap of $name to $master_name refused"
  }
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt
  dict incr counts $vt
}
set channel [open $report a]
puts $channel "threshold swaps: [expr {[llength $swaps] / 2}] ([join [lmap {vt count} $counts {string cat "to $vt " $count}] {, }])"
close $channel
puts "threshold swaps: [expr {[llength $swaps] / 2}] ([join [lmap {vt count} $counts {string cat "to $vt " $count}] {, }])"
odb::write_db $routed $build/5_5_vt.odb
puts "wrote $build/5_5_vt.odb"
