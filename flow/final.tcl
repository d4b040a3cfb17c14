# Fill, final checks and the final database, DEF, netlist and parasitics
source [file dirname [info script]]/load.tcl

# The database comes from the closing pass, in a folder of its own.
set final_from $build
if {[info exists ::env(FLOW_FINAL_FROM)]} {
  set final_from $::env(FLOW_FINAL_FROM)
}
if {![file exists $final_from/5_5_vt.odb]} {
  fail "checkpoint $final_from/5_5_vt.odb is missing"
}
read_db $final_from/5_5_vt.odb
read_corner_views {ss ff}
set block [ord::get_db_block]

# router's count after the repair's reroute
set route_report $final_from/reports/5_4_reroute.rpt
if {![file exists $route_report]} {
  fail "$route_report is missing"
}
set channel [open $route_report]
set text [read $channel]
close $channel
if {![regexp -line {^violations (\d+)$} $text -> violations]} {
  fail "no violation count in $route_report"
}
puts "detailed route: $violations violations"

# Decap cells carry M1 shapes that the routed wires do not allow for, so
# after routing only the plain fillers go in. A gap takes a filler of its
# neighbours' threshold implant, and the taps are RVT, so all three are given.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 0

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted signal nets have no wires"
}

write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v
puts "wrote $build/6_final.def and $build/6_final.v"

# layout picture, supplies hidden
file mkdir $build/reports
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/6_final.png

# Parasitics after the database and DEF are written, because extraction
# drops the router's patches. The one set of extraction rules serves both
# corners, read into each so that the fast corner gets its own annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}

# timing after routing
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
file mkdir $build/reports
set report $build/reports/6_final.rpt
set channel [open $report w]
puts $channel "detailed route: $violations violations"
close $channel
report_corner_slack "after routing" $report
report_corner_slack "after routing"

# Shift paths are timed only with scan_en free, as in the hold repair.
unset_case_analysis [get_ports $scan_enable_port]
report_corner_slack "after routing, scan_en free" $report
report_corner_slack "after routing, scan_en free"
set_case_analysis 0 [get_ports $scan_enable_port]

foreach corner {ss ff} {
  report_clock_latency -scenes $corner >> $report
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# Slew against the kit's limit with the extracted wires, as sign-off reads it
# (r23 passed every stage here and then failed sign-off on 18 pins).
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
set slew_violations [sta::max_slew_violation_count]
set channel [open $report a]
puts $channel "max slew violations: $slew_violations"
close $channel
puts "max slew violations: $slew_violations"
