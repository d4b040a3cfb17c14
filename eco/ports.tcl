# Second revision: the moved ports and the slack on the final database
source [file dirname [info script]]/common.tcl

set odb $eco_build/6_final.odb
set spef $eco_build/6_final.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_db $odb
read_corner_views $corners

# Parasitics go in before and after the constraints, as in stage one, since
# a port load set after them is timed wrongly until they are read again.
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner $corners {
  read_spef -corner $corner $spef
}

report_ports "second revision, routed"
set report $reports/eco.rpt
file delete $report
report_corner_slack "second revision" $report
report_corner_slack "second revision"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
puts "wrote $report and $port_report"
