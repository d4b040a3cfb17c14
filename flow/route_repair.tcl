# Timing repair on the routed database, with extracted parasitics
source [file dirname [info script]]/load.tcl

load_corner_stage 5_2_droute {ss ff}
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "$build/5_2_droute.odb holds no global route"
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_route_layers
file mkdir $build/reports

# routed parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/5_3_repair_before.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set report $build/reports/5_3_repair.rpt
file delete $report
report_corner_slack "routed, before repair" $report
report_corner_slack "routed, before repair"

# Each cell's master and place before the repair, to find the nets whose
# wires the repair makes wrong.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup at SS, then hold at SS and FF in func mode and in shift mode. The
# clock cells are kept since the tree stage, so none of them changes.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -resistance_aware -start_incremental

# Slew and capacitance with the routed wires: r09's sign-off found 85 data
# pins over the slew limit at SS that the global route's estimate had kept
# under it.
repair_design_around_gates

# A fractional-drive cell on a long wire is slow and follows the wire's
# resistance: r21's and r22's worst path, after every repair, ran through a
# NAND5xp2 that drove 7.6 fF at a 258 ps slew (114 ps) into a NOR5xp2
# (101 ps), and r20's through a NOR5xp2 at 265 ps. Neither kind comes in a
# larger drive, so only a buffer helps. For this stage the slew limit is
# brought from the kit's 320 ps down to 160 ps, and the design repair runs
# again against it.
set route_max_slew 160
set_max_transition $route_max_slew [current_design]
repair_design_around_gates

# The reroute that follows gives every net new wires, and cost r21 73 ps
# against this stage's figure, so the repair aims 40 ps above zero; the
# threshold swaps after the reroute take what is left. The nets that the
# repair changes keep their extracted parasitics or, if new, have none: r22
# gave them the incremental global route's estimate (the resizer's
# rebuffering then works), and lost 130 ps to the reroute against 73 ps.
set route_setup_margin 40
repair_timing -setup -setup_margin $route_setup_margin -max_passes 30
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_corner_slack "after setup repair"
unset_dont_use $hold_cells
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_slack "after func hold repair"

# The shift constraints are read over the functional ones. They set again
# every clock, port delay and case that differs, so what the hold repair sees
# is shift mode. scan_en is then released, as in the shift stage, so that
# the gated registers stay clocked.
read_constraints $::env(FLOW_SHIFT_SDC)
unset_case_analysis [get_ports $scan_enable_port]
report_corner_slack "shift mode, before its hold repair"
repair_timing -hold -hold_margin $hold_margin
report_corner_slack "shift mode, after its hold repair" $report
report_corner_slack "shift mode, after its hold repair"
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# A net keeps its wires unless one of its cells is new, resized or moved.
set changed_insts 0
set touched_nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: $changed_insts cells new, resized or moved, [dict size $touched_nets] nets rerouted"
global_route -resistance_aware -end_incremental -congestion_report_file $build/reports/5_3_repair_congestion.rpt

# The detailed route runs in a stage of its own: with the timer's parasitics
# of two corners still held, the router's 14 threads took this process to
# 49 GB and it was killed.
write_stage 5_3_repair
