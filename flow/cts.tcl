# Clock tree synthesis

source flow/open.tcl

# Add the fast corner for hold
foreach lib $cell_libs(ff) {
  read_liberty $lib
}
define_scene ss -mode default -liberty [concat $cell_libs(ss) $macro_libs]
define_scene ff -mode default -liberty [concat $cell_libs(ff) $macro_libs]

open_stage place
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $resizer_dont_use]
set block [ord::get_db_block]

# Build the trunk, the taps and the gates per region
source flow/clock_plan.tcl
detailed_placement

# Estimate clock wires on M5, where the branches below the taps are routed
set_wire_rc -clock -layer M5

# Build the pclk tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $builder_nets] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable

# Split the clock nets whose registers lie far apart, or far from their buffer
# The tree builder stops dividing a net's region at 15 sinks, so a small gated net spread along a row keeps leaves of
# 60 um or more; in run 12 those missed the 60 ps clock slew limit at TT (85.9 ps, 43 pins). Each clock net that drives
# a register or clock gate, and whose buffer and loads span more than leaf_span um (half-perimeter), has its loads cut
# in halves along the longer side until each group spans at most leaf_span, and each group goes behind a clock buffer
# of its own at the group's centre.
set leaf_span 30.0

# The half-perimeter of a list of {item x y}, in um
proc span_of {items} {
  global block
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
}

# Cut a list of {item x y} in halves along its longer side until each part spans at most span um
proc bisect {items span} {
  if {[llength $items] < 2 || [span_of $items] <= $span} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [bisect [lrange $items 0 [expr {$half - 1}]] $span] [bisect [lrange $items $half end] $span]]
}

proc split_long_leaves {span master} {
  global block
  set index 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [regexp {^clock_(leaf|trunk|spoke|tap|branch)} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # Every load moves with its group: registers and clock gates (CLK), and the tree builder's buffers and dummy loads
    set loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {$sinks == 0} continue
    lassign [$driver getAvgXY] found dx dy
    if {[span_of [concat $loads [list [list $driver $dx $dy]]]] <= $span} continue
    incr nets
    foreach group [bisect $loads $span] {
      set buffer [odb::dbInst_create $block $master "clock_leaf_split_$index"]
      set branch [odb::dbNet_create $block "clock_leaf_$index"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sx $x
        incr sy $y
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "flow: split $nets clock nets that spanned more than $span um, behind $index clock buffers"
  return $index
}
set splits [split_long_leaves $leaf_span [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]]

detailed_placement
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Find the clock gate above a register, or the tap for a free one
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]] || [string match clock_tap_* [$cell getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Find the tap of a register by the spoke above it
proc tap_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$inst getName] hangs on no tap"
    }
    set cell [$driver getInst]
    if {[string match clock_spoke_* [$cell getName]]} {
      return [string range [$cell getName] 12 end]
    }
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
}

# Clock arrivals at SS of the clk registers, by the gate or tap above them
proc gate_arrivals {} {
  global group_region group_pins
  set times {}
  set group_pins [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst findITerm CLK] eq "NULL"} continue
      set group [gate_above $inst]
      dict lappend times $group [expr {[dict get $corners ss] * 1e12}]
      dict lappend group_pins $group [$inst findITerm CLK]
      dict set group_region $group [tap_above $inst]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Delay a clock pin by a buffer beside it
proc delay_pin {iterm name} {
  global balance_buffer micron
  lassign [pin_xy $iterm] x y
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [string map {\\ {}} [$iterm getName]]] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $name -net_name ${name}_clk
}

# Find a clock gate below a clock net, through buffers
proc gate_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [gate_below [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Delay a set of clock pins by a buffer at their centre
# A group of registers takes a BUFx4, because run 19's BUFx2 on up to 16 registers broke the clock slew limit
proc delay_pins {iterms name} {
  global group_buffer micron
  lassign [centre_of $iterms] x y
  insert_buffer -buffer_cell $group_buffer -load_pins [get_pins [lmap iterm $iterms {string map {\\ {}} [$iterm getName]}]] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name $name -net_name ${name}_clk
}

# Balance the regions, then the clock gates, to the arrival that nine tenths of the registers reach
# The builder balances each tap's and each gate's tree on its own, so branches of different depth arrive apart.
# A region whose every group is early, such as a beam strip, gets a buffer ahead of its tap; then each early gate gets
# one at its clock pin. A branch is delayed only while it is more than half a buffer early, so that none overshoots the
# target by much. In run 07 the builder's own balance left gate branches 80 ps apart at SS.
set balance_buffer BUFx2_ASAP7_75t_L
set group_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 14.0
set arrivals [gate_arrivals]
set all [lsort -real [concat {*}[dict values $arrivals]]]
set target [lindex $all [expr {int([llength $all] * 0.9)}]]
# Allow up to 16 region rounds, because with a tap buffer in every region a trial on run 22's placement needed a tenth
# region round after the first gate round, and the limit of 10 then ended the loop with groups 106 ps early
set region_rounds 0
set gate_rounds 0
for {set round 1} {$region_rounds < 16 && $gate_rounds < 14} {incr round} {
  set earliest [dict create]
  dict for {group times} $arrivals {
    set region [dict get $group_region $group]
    set early [expr {$target - [mean $times]}]
    if {![dict exists $earliest $region] || $early < [dict get $earliest $region]} {
      dict set earliest $region $early
    }
  }
  set delayed_regions 0
  dict for {region early} $earliest {
    if {$early < $balance_tolerance} continue
    delay_pin [[$block findInst clock_spoke_$region] findITerm A] clock_balance_tap_${region}_$round
    incr delayed_regions
  }
  set delayed_gates 0
  if {$delayed_regions > 0} {
    incr region_rounds
  } else {
    incr gate_rounds
    dict for {group times} $arrivals {
      set gate [$block findInst $group]
      if {$gate eq "NULL"} continue
      if {$target - [mean $times] < $balance_tolerance} continue
      # Free registers at a tap are delayed at their own nets, like the registers of a gate over other gates
      if {[string match clock_tap_* $group]} {
        set by_net [dict create]
        foreach iterm [dict get $group_pins $group] {
          dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        set part 0
        dict for {net iterms} $by_net {
          delay_pins $iterms clock_balance_${round}_${delayed_gates}_$part
          incr part
        }
        incr delayed_gates
        continue
      }
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      # A gate that also clocks other gates, such as a copy of the root gate, has only its own registers delayed, a
      # buffer for each net they hang on. Every copy of the root gate is delayed below it in this way, because its
      # clock pin runs free while the block idles: in run 23, 127 BUFx2 ahead of copies' clock pins drew 158 uW at
      # SS in the idle load, against 2.284 mW for the whole clock network.
      if {[gate_below [[$gate findITerm GCLK] getNet]] || [[$gate getMaster] getName] eq $root_gate_master} {
        set by_net [dict create]
        foreach iterm [dict get $group_pins $group] {
          dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        set part 0
        dict for {net iterms} $by_net {
          delay_pins $iterms clock_balance_${round}_${delayed_gates}_$part
          incr part
        }
      } else {
        delay_pin [$gate findITerm CLK] clock_balance_${round}_$delayed_gates
      }
      incr delayed_gates
    }
  }
  puts [format "flow: balance round %d, %d registers, spread %.1f to %.1f ps, mean %.1f, target %.1f ps, delayed %d taps and %d clock gates" \
    $round [llength $all] [lindex $all 0] [lindex $all end] [mean $all] $target $delayed_regions $delayed_gates]
  if {$delayed_regions + $delayed_gates == 0} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [gate_arrivals]
  set all [lsort -real [concat {*}[dict values $arrivals]]]
}
dict for {group times} $arrivals {
  puts [format "flow: clock group %-50s %5d registers, mean %.1f ps, %.1f to %.1f" [string map {\\ {}} $group] [llength $times] \
    [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Stitch the scan chains again in clock-leaf order
source flow/restitch.tcl

# Count port budgets from the built tree
read_constraints func
estimate_parasitics -placement

# Report the tree before repair
set report_dir $build_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance after the tree, with scan_en free as in flow/place.tcl
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold is repaired to 15 ps, because routing and flat timing at the top each take a few picoseconds from it. Scan
# links within one clock leaf (flow/scan_links.tcl) are held during that repair and repaired to 5 ps after it: their
# launch and capture share the whole clock path, so neither the tree's routing nor the clock's arrival at the top
# moves their hold, and the ECO repairs every endpoint to 5 ps again on the extraction. Run 19 left 4,000 hold
# buffers on scan inputs after this stage with the 15 ps margin on every link.
repair_timing -setup -setup_margin 0
# Free the kit's hold buffers for hold repair, which the dont-use list bars along with every other xp cell
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source flow/scan_links.tcl
lassign [same_leaf_scan_links] scan_links cross_links
foreach net $scan_links {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 15
foreach net $scan_links {
  $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $scan_link_hold_margin
puts "flow: [llength $scan_links] scan links within one clock leaf repaired to $scan_link_hold_margin ps of hold, $cross_links between leaves or from a port to 15 ps"

# Legalize, without optimize_mirroring
# The installed OpenROAD's optimize_mirroring visits nets of equal HPWL in heap-address order, so three runs of this
# stage on one placed database mirrored 38,512 to 38,515 cells, and global routing then read -0.4 and -0.5 ps of setup
# on two of them. Without it, two runs of this stage and of global routing gave byte-identical databases.
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners with placement parasitics
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $report_dir/cts_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/cts_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
  puts "flow: worst slack by path group at $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}

# Report register clock arrivals against their mean, as the port budgets use them
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend arrivals $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner times} $arrivals {
    puts [format "flow: %s at %s, %d registers, arrival mean %.1f ps, min %.1f, max %.1f" $clock $corner [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_design_area

save_stage cts
