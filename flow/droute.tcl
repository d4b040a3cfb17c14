# Detailed route
source [file dirname [info script]]/load.tcl

set odb $build/5_1_shift.odb
if {![file exists $odb]} {
  fail "checkpoint $odb is missing"
}
read_db $odb
if {![grt::have_routes]} {
  fail "$odb holds no global route"
}

set_routing_layers -signal $route_min_layer-$route_max_layer
file mkdir $build/reports

# The first detailed route ran 3 h 14 min without finishing its second pass,
# and a stopped run writes nothing, so the iterations are bounded. What the
# last one leaves is counted below and reported by the final stage.
set droute_iterations 8
detailed_route -output_drc $build/reports/5_2_droute_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $droute_iterations -verbose 1

write_stage 5_2_droute

set violations [drt::detailed_route_num_drvs]
set channel [open $build/reports/5_2_droute.rpt w]
puts $channel "violations $violations"
close $channel
puts "detailed route: $violations violations"
