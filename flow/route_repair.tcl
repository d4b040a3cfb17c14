# Timing repair on the routed database, with extracted parasitics. The
# second closing pass runs it again on the rerouted and swapped database, in
# a folder of its own.
source [file dirname [info script]]/load.tcl

if {[info exists ::env(CLOSE_BUILD)]} {
  set start_stage 5_5_vt
  set out $::env(CLOSE_BUILD)
} else {
  set start_stage 5_2_droute
  set out $build
}
load_corner_stage $start_stage {ss ff}
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "$build/$start_stage.odb holds no global route"
}
source $platform/setRC.tcl
set_dont_use $dont_use
set_route_layers
file mkdir $out/reports

# routed parasitics, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/5_3_repair_before.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set report $out/reports/5_3_repair.rpt
file delete $report
report_corner_slack "$start_stage, before repair" $report
report_corner_slack "$start_stage, before repair"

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

# The design repair plans its cures without wires, so in the second pass the
# nets whose extracted slew stays near the limit are mended from the
# extraction itself, 10% under the kit's 320 ps as in the design repair.
if {$start_stage ne "5_2_droute"} {
  source [file dirname [info script]]/wire_slew.tcl
  unset_case_analysis [get_ports $scan_enable_port]
  set mended [repair_wire_slew 288 BUFx6f_ASAP7_75t_L]
  set_case_analysis 0 [get_ports $scan_enable_port]
  set channel [open $report a]
  puts $channel "slew repair from extraction: [llength $mended] nets"
  puts $channel [join $mended \n]
  close $channel
  puts "slew repair from extraction: [llength $mended] nets"
  puts [join $mended \n]
}

# With parasitics read from SPEF the resizer has no estimate for a net that
# it changes, and its rebuffering failed on every try (r21: 77 RSZ-0075
# warnings, no buffer from it, -12.2 ps left). In the first pass the nets
# that the repair changes take the incremental global route's estimate; the
# others keep their extracted parasitics. The reroute that follows gives
# every net new wires, and cost r21 73 ps against this stage's figure, so the
# repair aims 40 ps above zero; the threshold swaps after the reroute take
# what is left.
#
# That estimate ran short of extraction: on r22's rerouted database by 10 to
# 15% in capacitance on nets of 2 fF and more (median), and by 30 to 50% on
# the worst path's nets, and r22 lost 130 ps to the reroute. A reroute gives
# an unchanged net back closely (r22 against r21: median ratio 1.000), and a
# resized cell keeps its nets' extracted wires, so the second pass takes
# parasitics from the extraction alone and aims 30 ps above zero. Its guides
# also miss some pins after the reroute, where the resizer's tree from them
# fails (RSZ-0074).
if {$start_stage eq "5_2_droute"} {
  est::set_parasitics_src detailed_routing
  set route_setup_margin 40
} else {
  set route_setup_margin 30
}
repair_timing -setup -setup_margin $route_setup_margin -max_passes 30
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_corner_slack "after setup repair" $report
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
set channel [open $report a]
puts $channel "repair: $changed_insts cells new, resized or moved, [dict size $touched_nets] nets rerouted"
close $channel
puts "repair: $changed_insts cells new, resized or moved, [dict size $touched_nets] nets rerouted"
global_route -resistance_aware -end_incremental -congestion_report_file $out/reports/5_3_repair_congestion.rpt

# The detailed route runs in a stage of its own: with the timer's parasitics
# of two corners still held, the router's 14 threads took this process to
# 49 GB and it was killed.
write_db $out/5_3_repair.odb
puts "wrote $out/5_3_repair.odb"
