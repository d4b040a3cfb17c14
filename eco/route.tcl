# Second revision: detailed route of the moved nets
source [file dirname [info script]]/common.tcl

set odb $eco_build/eco_1_place.odb
if {![file exists $odb]} {
  fail "checkpoint $odb is missing"
}
read_db $odb
if {![grt::have_routes]} {
  fail "$odb holds no global route"
}
set block [ord::get_db_block]
set_route_layers

# The router cannot take this design with its wires in place (the base's
# reroute after its repair grew past 47 GB), and a route with the clock
# wires kept stopped on DRT-0206, so every net is routed again from its
# guides. The clock nets' guides and cells are the base's, so their delays
# move by the router's choice of tracks alone, which the clock-tree check
# against the base measures.
source [file dirname [info script]]/../flow/wires.tcl
puts "wires cleared on [clear_wires $block] nets"
# As in the base's reroute, the bound lies well past the eighth iteration,
# whose successors take minutes; once no violation is left, the router
# skips the passes that repair violations.
detailed_route -output_drc $reports/eco_droute_drc.rpt -droute_end_iter 30 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $eco_build/eco_droute.odb
  fail "detailed route left $violations violations, see $reports/eco_droute_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  fail "[ant::antenna_violation_count] antenna violations, and the kit has no diode"
}

# The rest follows the base's last stages, run on this build: threshold
# swaps for setup (flow/vt_repair.tcl), then fill, the final database and
# its parasitics (flow/final.tcl). Both read the checkpoint under the base's
# stage name.
set channel [open $reports/5_4_reroute.rpt w]
puts $channel "violations $violations"
close $channel
write_db $eco_build/5_4_reroute.odb
puts "wrote $eco_build/5_4_reroute.odb"
