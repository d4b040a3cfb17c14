# Clock tree and the timing repair that follows it
source [file dirname [info script]]/load.tcl

load_corner_stage 3_3_dplace {ss ff}
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer
set_dont_use $dont_use

# The platform's clock wire estimate is 51 ohm/um, far above the 19 ohm/um of
# M5, where the trunks are routed.
set_wire_rc -clock -layer M5

# Every SRAM clock pin has a gate of its own, its access enable.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gated 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {!$gated} {
      fail "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
  }
}

# Clock gates
# Left to itself, the tree builder gives every gate a subtree and pads the
# ungated register tree with delay buffers to match the deepest one, which
# put 412 ps of insertion and 132 ps of skew into r08. Here each gate drives
# its registers (or its SRAM pin) directly and is a leaf of the tree, like
# the leaf buffers of the ungated registers. A gate with more sinks than the
# limit, or with sinks spread wider than the span, is first cloned, with the
# same enable and test enable, and its sinks are shared out by location:
# halved across the longer side of their box until every group fits.
set gate_sink_limit 32
set gate_sink_span [dbu 24]

proc split_by_location {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set leaf_gates {}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [split_by_location $sinks $gate_sink_limit $gate_sink_span]
  lappend leaf_gates $gate
  set count 0
  foreach group [lrange $groups 1 end] {
    incr count
    set name "[$gate getName]_split_$count"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split_$count"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    lappend leaf_gates $clone
  }
  if {$count > 0} {
    puts "[$gate getName]: [llength $sinks] sinks on [llength $groups] gates"
  }
  incr clones $count
}
puts "clock gate clones: $clones"

# Each gate is sized for its load: 6 flops take an ICGx2, 16 an ICGx4, 32 an
# ICGx6p67DC, and more than that or an SRAM pin (25 fF) an ICGx8DC.
set gate_sizes {6 ICGx2_ASAP7_75t_L 16 ICGx4_ASAP7_75t_L 32 ICGx6p67DC_ASAP7_75t_L}
set sizes {}
foreach gate $leaf_gates {
  set output [[$gate findITerm GCLK] getNet]
  set master ICGx8DC_ASAP7_75t_L
  set loads 0
  set sram 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set sram 1
      }
    }
  }
  if {!$sram} {
    foreach {limit size} $gate_sizes {
      if {$loads <= $limit} {
        set master $size
        break
      }
    }
  }
  if {[[$gate getMaster] getName] ne $master} {
    $gate swapMaster [[ord::get_db] findMaster $master]
  }
  dict incr sizes $master
  $output setSigType CLOCK
  cts::set_skip_clock_nets $output
}
puts "clock gates by size: $sizes"

# The clones are legalized before the tree builder reads their places.
detailed_placement

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
estimate_parasitics -placement

# The tree builder finds no layout for the dummy loads that it picks from the
# FF corner's Liberty (CTS-0118), so none are used.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# A cell that is kept takes no new connection, so the tree's supply pins are
# connected now.
global_connect

# Port budgets follow the mean clock arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(FLOW_SDC)

# The enable and test enable of a split gate now reach every clone, so their
# nets are repaired before the gates are kept. scan_en is released, since
# the timer gives a net tied by case analysis no slew.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
estimate_parasitics -placement
report_corner_slack "after the tree"

# The setup repair swaps clock buffers to SLVT where they lie on a gate's
# enable check, which moves their sinks by 30 ps. Every driver of a clock
# net keeps its cell from here on, in the later stages too.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "clock cells kept: $clock_cells"

# Setup at SS is repaired on the worst endpoint only, a few passes, which
# keeps the stage short while the placement still misses by hundreds of ps.
set setup_passes 4
repair_timing -setup -repair_tns 0 -max_passes $setup_passes -skip_last_gasp
report_corner_slack "after setup repair"

# hold at SS and FF
set hold_margin 10

# The kit's hold buffers (HB*xp67) fall under the dont_use pattern for weak
# cells. Without them the repair inserted 11,700 BUFx2, with them 6,400 buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells

# The functional constraints hold scan_en at 0, which leaves every shift path
# untimed. It is released for the repair, so that the chains get their hold
# buffers as well.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
check_supplies 0
write_stage 4_1_cts

# report
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/4_1_cts.rpt
file delete $report
report_corner_slack "after CTS repair" $report
foreach corner {ss ff} {
  report_clock_latency -scenes $corner >> $report
}
report_corner_slack "after CTS repair"
