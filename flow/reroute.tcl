# Detailed route after the repair
source [file dirname [info script]]/load.tcl

set odb $build/5_3_repair.odb
if {![file exists $odb]} {
  fail "checkpoint $odb is missing"
}
read_db $odb
if {![grt::have_routes]} {
  fail "$odb holds no global route"
}
set_route_layers
file mkdir $build/reports
set block [ord::get_db_block]
set report $build/reports/5_4_reroute.rpt

# A repair that changed no cell left every wire in place, and the routed
# database stands with the first route's count.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  file copy -force $build/reports/5_2_droute.rpt $report
  puts "reroute: the repair left every net wired, no route needed"
  write_stage 5_4_reroute
  exit
}

# The router cannot take this design with its wires in place: r12's reroute
# of the 582 repaired nets grew past 47 GB within minutes of its pin access,
# on 14 threads and on 8, and again with jemalloc. With the clock nets' wires
# kept and the rest cleared, r13's route ended its first pass with 247,073
# violations and stopped on DRT-0206 (connectivity). So every net is routed
# again from its guides, as the first detailed route did in 44.7 GB.
source [file dirname [info script]]/wires.tcl
set cleared [clear_wires $block]
puts "reroute: $unrouted nets changed by the repair, wires cleared on $cleared more"

# After the eighth iteration the passes are short (r21: 1 to 2 minutes each,
# the count falling from 173 to 58 in the last one), so the bound is set
# well past it. Once no violation is left, the router skips the passes
# that repair violations.
set droute_iterations 30
detailed_route -output_drc $build/reports/5_4_reroute_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $droute_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
set channel [open $report w]
puts $channel "violations $violations"
close $channel
puts "detailed route after repair: $violations violations"

write_stage 5_4_reroute
