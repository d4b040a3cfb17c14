# Global route
source [file dirname [info script]]/load.tcl

load_corner_stage 4_1_cts {ss ff}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $dont_use

# Clocks keep to M4 and above, as in the kit's own flow, where the tree's
# wire estimate assumed them.
set clock_min_layer M4
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_min_layer-$route_max_layer

# The kit derates every routing layer by 0.25. With that on M2 the first
# detailed route ended its second pass with 59,000 violations, mostly on M2
# (end-of-line keep-out and shorts at the cells' pins), so M2 and M3 get
# less of the global route and the thinly used upper layers take more.
set_global_routing_layer_adjustment $route_min_layer 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$route_max_layer 0.15

# The router gives up a clock net's non-default rule one net per round when
# it meets congestion, each round as long as a whole route. The tree's rules
# are taken off beforehand.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Without -allow_congestion the router stops with an error on any overflow
# that its iterations leave, so the stage fails before detailed routing.
# Pin access points are found first, as in the kit's own flow, so that the
# guides lead to points that the detailed router can reach.
pin_access

file mkdir $build/reports
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack "at global route"

# setup, then hold with the routed wires, shift paths included as in the
# tree stage
set hold_margin 10
set setup_passes 10
global_route -start_incremental

# The tree stage keeps every clock cell, and a kept cell's input takes no
# buffer in front of it. The enable net of a split clock gate reaches up to
# 16 gates across its registers and needs such buffers, so the gates are
# released for the design repair alone, which leaves the gates' own cells
# and clock nets as they are.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    lappend clock_gates [list $inst [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}
# The functional constraints tie scan_en to 0, and the timer then gives its
# nets no slew, so the test enables of the clock gate clones went unrepaired
# in r08 (976 ps at SS). scan_en is released for the design repair too.
# r08 also left one output 1% over its capacitance limit, hence the margin.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable_port]
foreach gate $clock_gates {
  lassign $gate inst master
  if {[[$inst getMaster] getName] ne $master} {
    fail "the design repair changed clock gate [$inst getName] from $master"
  }
  $inst setDoNotTouch 1
}
repair_timing -setup -max_passes $setup_passes -skip_last_gasp
report_corner_slack "after global route setup repair"
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_placement -verbose

# ASAP7 has no antenna rules and no diode cell, so check_antennas is expected
# to find nothing and there is nothing to repair with.
check_antennas -report_file $build/reports/5_1_antennas.rpt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, and the kit has no diode"
}

write_stage 5_1_groute

# report
estimate_parasitics -global_routing
set report $build/reports/5_1_groute.rpt
set channel [open $report w]
puts $channel "global route: no overflow after [llength [$block getNets]] nets"
close $channel
report_corner_slack "after global route repair" $report
report_corner_slack "after global route repair"
