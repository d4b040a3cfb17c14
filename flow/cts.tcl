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

# Input port buffers
# An input that reaches a gate or a flop directly (a request valid, which
# also enables the intake's clock gate, the two reset pins and the scan
# inputs) gets a buffer at its pin, so that the port sees one known load.
# The clocks get their trees and scan_en has its own buffer tree. The
# buffers are legalized with the gate clones below.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {clk ring_clk} || $name eq $scan_enable_port} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$plain"]
  set inner [odb::dbNet_create $block "${plain}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 2])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 2])}]
  $buffer setPlacementStatus PLACED
  lappend buffered $name
}
puts "input port buffers: [llength $buffered] ([join $buffered {, }])"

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

# Tree trim
# The tree builder balances each clock gate's input, not its output, and its
# delay model misses some branches by a few tens of ps. After the tree is
# built, the sinks are timed at SS, and every clock buffer or gate whose
# whole subtree arrives on one side of the median, by more than trim_margin
# on average, is resized: one size up for a late subtree, one size down for
# an early one. The highest such cell on each path is taken first, and the
# timing is redone after each round. Gates are never made smaller, because
# their size was chosen for the slew.
set trim_margin 12
set trim_rounds 5
set gate_steps {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set buffer_steps {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::redirect_string_begin
  set status [catch {report_arrival -scene ss $pin} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "report_arrival at [get_full_name $pin]: $message"
  }
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return ""
  }
  list $early $late
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock cell that drives this cell's clock input, or NULL at the root
proc clock_parent {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return NULL
      }
      return [$driver getInst]
    }
  }
  return NULL
}

# leaf groups: each driver of register or SRAM clock pins, with its sink
# count and up to three sampled sinks
proc leaf_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match BUF* $master]} {
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![string match ICG* $sink_master] && ![string match BUF* $sink_master]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set count [llength $sinks]
    set samples [lsort -unique [list 0 [expr {$count / 2}] [expr {$count - 1}]]]
    dict set groups $inst [list $count [lmap index $samples {lindex $sinks $index}]]
  }
  return $groups
}

proc next_master {inst steps offset} {
  set index [lsearch -exact $steps [[$inst getMaster] getName]]
  set next [expr {$index + $offset}]
  if {$index < 0 || $next < 0 || $next >= [llength $steps]} {
    return ""
  }
  lindex $steps $next
}

proc weighted_median {items} {
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  set sum 0
  foreach item [lsort -real -index 0 $items] {
    incr sum [lindex $item 1]
    if {$sum * 2 >= $total} {
      return [lindex $item 0]
    }
  }
}

# The trim reads arrivals without the derates, as the clock check measures
# them, and the constraints are read again afterwards.
unset_timing_derate
for {set round 1} {$round <= $trim_rounds} {incr round} {
  # arrivals of each group, summed up the tree into every clock cell above it
  set subtree {}
  set parents {}
  set earlies {}
  set lates {}
  dict for {inst group} [leaf_groups] {
    lassign $group count samples
    set early {}
    set late {}
    foreach iterm $samples {
      set arrival [clock_arrival $iterm]
      if {$arrival ne ""} {
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
      }
    }
    if {[llength $early] == 0} {
      continue
    }
    set group_early [tcl::mathfunc::min {*}$early]
    set group_late [tcl::mathfunc::max {*}$late]
    lappend earlies [list $group_early $count]
    lappend lates [list $group_late $count]
    for {set node $inst} {$node ne "NULL"} {set node [clock_parent $node]} {
      dict lappend subtree $node [list $group_early $group_late $count]
    }
  }
  set median_early [weighted_median $earlies]
  set median_late [weighted_median $lates]
  set first [tcl::mathfunc::min {*}[lmap item $earlies {lindex $item 0}]]
  set last [tcl::mathfunc::max {*}[lmap item $lates {lindex $item 0}]]
  puts [format "tree trim round %d: sinks from %.1f to %.1f ps, medians %.1f and %.1f ps" $round $first $last $median_early $median_late]

  # candidates, the largest subtrees first
  set candidates {}
  dict for {node groups} $subtree {
    set count 0
    set sum_early 0.0
    set sum_late 0.0
    set low 1e9
    set high -1e9
    foreach group $groups {
      lassign $group group_early group_late group_count
      incr count $group_count
      set sum_early [expr {$sum_early + $group_early * $group_count}]
      set sum_late [expr {$sum_late + $group_late * $group_count}]
      set low [expr {min($low, $group_early)}]
      set high [expr {max($high, $group_late)}]
    }
    set master [[$node getMaster] getName]
    set next ""
    if {$low > $median_early && $sum_late / $count > $median_late + $trim_margin} {
      set next [next_master $node [expr {[string match ICG* $master] ? $gate_steps : $buffer_steps}] 1]
    } elseif {$high < $median_late && $sum_early / $count < $median_early - $trim_margin && [string match BUF* $master]} {
      set next [next_master $node $buffer_steps -1]
    }
    if {$next ne ""} {
      lappend candidates [list $node $next $count]
    }
  }
  set changed {}
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate node next
    set covered 0
    for {set above [clock_parent $node]} {$above ne "NULL"} {set above [clock_parent $above]} {
      if {[dict exists $changed $above]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      $node swapMaster [[ord::get_db] findMaster $next]
      dict set changed $node 1
    }
  }
  puts "tree trim round $round: [dict size $changed] clock cells resized"
  if {[dict size $changed] == 0} {
    break
  }
  estimate_parasitics -placement
}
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

# The kit's hold buffers (HB*xp67) are kept out of every repair but this one.
# Without them the repair inserted 11,700 BUFx2, with them 6,400 buffers.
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
