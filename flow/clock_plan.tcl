# Planned clk distribution

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Tap regions by instance name prefix, first match wins
# A region is a unit of the floorplan. Its registers, clock gates and SRAM clock pins hang on one tap of the trunk.
set clock_regions {
  lane_0       {detect.lanes[0].}
  lane_1       {detect.lanes[1].}
  lane_2       {detect.lanes[2].}
  lane_3       {detect.lanes[3].}
  output       {detect.output_stage.}
  control      {detect.}
  factor       {factor.}
  input        {input_stage.}
  coefficients {filter_ram. cancel_ram.}
  beam_west    {beam.west_stage}
  beam_east    {beam.}
  counters     {counters. root. core_reset_sync. registers.}
}

# Cells of the planned part
# The spoke drivers at the hub drive one tap buffer each, over at most about 145 um of M6 and M7, and run free while
# the block idles: in run 23 the 40 outside the beam stages, then BUFx16f, drew 449 uW at SS in the idle load, of it
# 244 uW inside the cells, so they are BUFx12f.
set trunk_root_master BUFx24_ASAP7_75t_L
set trunk_hub_master BUFx12f_ASAP7_75t_L
set trunk_tap_master BUFx16f_ASAP7_75t_L
set root_gate_master ICGx4_ASAP7_75t_L

proc region_of {name} {
  global clock_regions
  set name [string map {\\ {}} $name]
  foreach {region prefixes} $clock_regions {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

# The region of a clock pin's cell, or of the gate that clocks it where synthesis left the cell a bare name
proc load_region {iterm} {
  global gate_region
  set inst [$iterm getInst]
  if {[dict exists $gate_region [$inst getName]]} {
    return [dict get $gate_region [$inst getName]]
  }
  set region [region_of [$inst getName]]
  if {$region eq ""} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set region [region_of [[$driver getInst] getName]]
    }
  }
  if {$region eq ""} {
    error "[string map {\\ {}} [[$iterm getInst] getName]] lies in no clock region"
  }
  return $region
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Clock input pins on a net: register and gate clocks, and SRAM clocks
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_clock_gate $inst]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The location of a pin, in DBU
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centre_of {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Cut a list of {item x y} in halves along its longer side until each part spans at most span um and holds at most
# size items
proc split_groups {items span size} {
  global micron
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] < 2 || (($width + $height) / $micron <= $span && [llength $items] <= $size)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $span $size] \
    [split_groups [lrange $items $half end] $span $size]]
}

# Move each clock gate to the centre of its loads
# Timing-driven placement leaves gates near their enable logic, away from the registers they clock (run 15).
proc centre_gates {gates} {
  foreach gate $gates {
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} continue
    lassign [centre_of $loads] x y
    $gate setLocation $x $y
  }
}

# Walk the clk tree from the port and list its clock gates, top down
set clock_port_net [[$block findBTerm clk] getNet]
set clock_gates {}
set pending [list $clock_port_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend clock_gates $inst
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "flow: clk drives [llength $clock_gates] clock gates"

# Name every clone after its gate and net as the database stores them, with the escaped brackets of the synthesized
# names: in run 19 clones named with bare brackets were read back from the SPEF as bus bits, so 637 nets had partial
# parasitics at sign-off.

# Clone each clock gate whose loads lie in several regions, one gate per region
# The root gate drives every region. Its clones sit at the taps, so the trunk above them carries the free-running
# clock that the beam stages and the counters' handshake need anyway.
set clones 0
set root_gates {}
set gate_region [dict create]
foreach gate $clock_gates {
  set output [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [clock_loads $output] {
    dict lappend by_region [load_region $iterm] $iterm
  }
  if {[dict size $by_region] < 2} continue
  set home ""
  dict for {region loads} $by_region {
    if {$home eq "" || [llength $loads] > [llength [dict get $by_region $home]]} {
      set home $region
    }
  }
  # A gate over several units is a root gate, sized up because each copy drives up to a group of unit gates
  set master [$gate getMaster]
  if {[dict size $by_region] > 4} {
    set master [[ord::get_db] findMaster $root_gate_master]
    $gate swapMaster $master
    lappend root_gates $gate
  }
  set base [$gate getName]
  dict set gate_region [$gate getName] $home
  dict for {region loads} $by_region {
    if {$region eq $home} continue
    set clone [odb::dbInst_create $block $master "${base}_$region"]
    set branch [odb::dbNet_create $block "[$output getName]_$region"]
    $branch setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $branch
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [centre_of $loads] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clock_gates $clone
    if {[dict size $by_region] > 4} {
      lappend root_gates $clone
    }
    dict set gate_region [$clone getName] $region
    incr clones
  }
}

# Clone each unit gate whose registers spread over more than gate_span um, one gate per part
# One gate over the output stream's registers, which line the south edge for about 100 um, reached its far branches
# 132 ps after its clock in a trial of this plan; a clone at each part keeps the branch wires short.
set gate_span 50.0
foreach gate $clock_gates {
  if {$gate in $root_gates} continue
  set output [[$gate findITerm GCLK] getNet]
  set items [lmap iterm [clock_loads $output] {concat $iterm [pin_xy $iterm]}]
  if {[llength $items] == 0} continue
  set groups [lassign [split_groups $items $gate_span [llength $items]] first]
  set base [$gate getName]
  set index 0
  foreach group $groups {
    set clone [odb::dbInst_create $block [$gate getMaster] "${base}_part_$index"]
    set branch [odb::dbNet_create $block "[$output getName]_part_$index"]
    $branch setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $branch
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $clone setPlacementStatus PLACED
    lappend clock_gates $clone
    dict set gate_region [$clone getName] [load_region [lindex $group 0 0]]
    incr clones
    incr index
  }
}
puts "flow: $clones clock gates cloned per region or part"

centre_gates $clock_gates

# Copy each region's root gate once more for every group of at most root_group_size loads within root_group_span um,
# and for every SRAM
# An SRAM's two clock pins load its gate with 50 fF, so each SRAM has a copy of its own. It is then clocked about one
# branch level ahead of its wrapper registers, which covers the macro's 50 ps of input hold and adds to its read path.
# The unit gates, registers and SRAMs below a root gate then hang on a gate beside them. One root gate over a whole
# region took three buffer levels of the tree builder to reach the unit gates (126 ps at SS in the first trial of this
# plan), and over the factor engine's 207 loads a single gate with buffers below it reached them 274 ps after its clock.
set root_group_span 40.0
set root_group_size 16
set copies {}
foreach gate $root_gates {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  set srams [dict create]
  foreach iterm [clock_loads $output] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend srams [$iterm getInst] [concat $iterm [pin_xy $iterm]]
    } else {
      lappend items [concat $iterm [pin_xy $iterm]]
    }
  }
  set groups [split_groups $items $root_group_span $root_group_size]
  if {[llength $items] == 0} {
    set groups {}
  }
  set groups [lassign [concat $groups [dict values $srams]] first]
  set base [$gate getName]
  set index 0
  foreach group $groups {
    set copy [odb::dbInst_create $block [$gate getMaster] "${base}_$index"]
    set branch [odb::dbNet_create $block "[$output getName]_$index"]
    $branch setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $branch
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setPlacementStatus PLACED
    lappend clock_gates $copy
    lappend copies $copy
    dict set gate_region [$copy getName] [dict get $gate_region [$gate getName]]
    incr index
  }
}
set root_gates [concat $root_gates $copies]
puts "flow: [llength $root_gates] copies of the root gate, one for each group of its loads"

centre_gates $root_gates

# Sort the loads of the free-running clock into regions
set region_loads [dict create]
set region_sinks [dict create]
foreach iterm [clock_loads $clock_port_net] {
  dict lappend region_loads [load_region $iterm] $iterm
}
foreach gate $clock_gates {
  foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
    if {![is_clock_gate [$iterm getInst]]} {
      dict lappend region_sinks [load_region $iterm] $iterm
    }
  }
}
foreach iterm [clock_loads $clock_port_net] {
  if {![is_clock_gate [$iterm getInst]]} {
    dict lappend region_sinks [load_region $iterm] $iterm
  }
}

# Place the root buffer under the clk pin and the hub at the core's centre
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 2 * $row_height}]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_clock_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Give the trunk a root buffer at the port and a hub buffer at the centre
# The hub buffer keeps the spoke drivers' input load off the long wire from the north edge.
set trunk_net [add_clock_buffer $trunk_root_master clock_trunk_root $root_x $root_y $clock_port_net]
set hub_net [add_clock_buffer $trunk_root_master clock_trunk_hub $hub_x $hub_y $trunk_net]
set trunk_nets [list $clock_port_net $trunk_net $hub_net]
[[$block findInst clock_trunk_root] findITerm A] disconnect

# Give each region a spoke from the hub, which ends on a tap buffer at the centre of the region's copies of the root
# gate and free-running registers (the beam strips, the counters' handshake)
# A spoke that drove the copies from the hub gave them up to 318.9 ps of clock slew at TT in run 22, where 15 copies
# lay 100 um from the hub and spread over 98 by 45 um. The tap's loads are clustered below it (see cluster_gate_tap).
# A region whose loads span more than tap_span um gets a tap for each part, so that no tap net crosses the die: the
# factor engine's registers reach from the west to the east end of the north half, and its SINR registers lie in the
# south beside the output stage.
set tap_span 100.0
set tap_nets {}
foreach region [lsort [dict keys $region_loads]] {
  set items [lmap iterm [dict get $region_loads $region] {concat $iterm [pin_xy $iterm]}]
  set index 0
  foreach group [split_groups $items $tap_span [llength $items]] {
    set name [expr {$index == 0 ? $region : "${region}_$index"}]
    set spoke [add_clock_buffer $trunk_hub_master clock_spoke_$name $hub_x $hub_y $hub_net]
    lappend trunk_nets $spoke
    set loads [lmap item $group {lindex $item 0}]
    lassign [centre_of $loads] x y
    set tap_net [add_clock_buffer $trunk_tap_master clock_tap_$name $x $y $spoke]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts [format "flow: tap %-14s at %6.1f %6.1f um, %3d loads, %5.1f um from the hub" $name [expr {$x / $micron}] \
      [expr {$y / $micron}] [llength $loads] [expr {(abs($x - $hub_x) + abs($y - $hub_y)) / $micron}]]
    incr index
  }
}
[[$block findInst clock_trunk_root] findITerm A] connect $clock_port_net

# Route the trunk on M6 and M7 at twice the spacing
# The width stays at the minimum, because the deck forbids M6 and M7 wires of an even multiple of it (M6.W.3 and
# M7.W.3: 134 markers on run 19's trunk at double width).
set trunk_spacings {}
foreach name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend trunk_spacings $name [expr {2 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_trunk -spacing $trunk_spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Cluster the loads of every tap and unit gate into branches, bottom up
# Each level puts a buffer at the centre of every group of at most branch_size loads within branch_span um, until
# the driver's own loads fit one group. A gate that drives buffers is sized up to drive a level's wire.
proc build_branches {net name} {
  global branch_masters branch_spans branch_sizes micron
  set items [lmap iterm [clock_loads $net] {concat $iterm [pin_xy $iterm]}]
  set level 0
  while {1} {
    set span [lindex $branch_spans $level]
    set size [lindex $branch_sizes $level]
    set groups [split_groups $items $span $size]
    if {[llength $groups] == 1} break
    set next {}
    set index 0
    foreach group $groups {
      set loads [lmap item $group {lindex $item 0}]
      lassign [centre_of $loads] x y
      set branch [add_clock_buffer [lindex $branch_masters $level] "clock_branch_${name}_${level}_$index" $x $y $net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      set input [[[ord::get_db_block] findInst "clock_branch_${name}_${level}_$index"] findITerm A]
      lappend next [concat $input [pin_xy $input]]
      incr index
    }
    set items $next
    incr level
  }
  return $level
}
set branch_masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set branch_spans {30.0 60.0 120.0 240.0}
set branch_sizes {24 8 8 8}
set gate_masters [list {} ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L]
set direct_gate_loads 16
# A tap whose loads are all copies of the root gate gets one level at most: a BUFx8 at the centre of every group of
# two or more copies within gate_tap_span um (half perimeter), while the copies of a tap that fits one group hang on
# the tap directly, and so does a copy alone in its group within gate_tap_reach um of the tap; one farther away gets a
# BUFx8 halfway. These buffers and the tap run free while the block idles. In run 23 the taps' two levels of branch
# buffers (105 BUFx8 and 36 BUFx12f) drew 811 uW of the clock network's 2.284 mW at SS in the idle load. On run 23's
# tree-stage database with placement estimates, groups within 50 um gave 60 BUFx8 in their place (a span of 70 um
# gave 28 BUFx8 and 52.3 ps of clock slew at TT, the copies directly on their taps 94.8 ps). In the tree stage of the
# first run with this rule a lone copy hung 68.4 um from its tap at 59.4 ps at TT on the estimates, hence the reach.
# Such a tap is a BUFx12f, since it drives at most 16 copies or a few BUFx8: there the BUFx16f taps drew 465 uW at SS,
# and as BUFx12f the worst copy read 1.1 ps slower on the same estimates.
set gate_tap_span 50.0
set gate_tap_size 16
set gate_tap_reach 25.0
set gate_tap_master BUFx12f_ASAP7_75t_L
proc cluster_gate_tap {net name} {
  global gate_tap_span gate_tap_size gate_tap_reach gate_tap_master branch_masters micron
  [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $gate_tap_master]
  set items [lmap iterm [clock_loads $net] {concat $iterm [pin_xy $iterm]}]
  set groups [split_groups $items $gate_tap_span $gate_tap_size]
  if {[llength $groups] < 2} {
    return 0
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
  set index 0
  foreach group $groups {
    set loads [lmap item $group {lindex $item 0}]
    lassign [centre_of $loads] x y
    if {[llength $group] < 2} {
      if {(abs($x - $tap_x) + abs($y - $tap_y)) / $micron <= $gate_tap_reach} continue
      set x [expr {($x + $tap_x) / 2}]
      set y [expr {($y + $tap_y) / 2}]
    }
    set branch [add_clock_buffer [lindex $branch_masters 0] "clock_branch_${name}_0_$index" $x $y $net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    incr index
  }
  return [expr {$index > 0}]
}
set branch_nets $tap_nets
foreach gate $clock_gates {
  if {$gate ni $root_gates} {
    lappend branch_nets [[$gate findITerm GCLK] getNet]
  }
}
set index 0
set levels {}
foreach net $branch_nets {
  set gate_tap [expr {$net in $tap_nets && [llength [clock_loads $net]] > 0}]
  foreach iterm [clock_loads $net] {
    if {![is_clock_gate [$iterm getInst]]} {
      set gate_tap 0
    }
  }
  if {$gate_tap} {
    set depth [cluster_gate_tap $net $index]
  } else {
    set depth [build_branches $net $index]
  }
  set driver [[$net getFirstOutput] getInst]
  if {$depth > 0 && [is_clock_gate $driver]} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $gate_masters $depth]]
  } elseif {[is_clock_gate $driver]} {
    # A gate that drives its registers directly is an ICGx3: an ICGx1 on 22 registers gave 151 ps of clock slew at TT
    # in run 19, and on at most 6 registers up to 50 um apart still 92.7 ps in run 20, against the limit of 60. The
    # kit's ICGx2 has the output tables of the ICGx1, and every size has the same 2.27 fF clock input. A gate on more
    # than direct_gate_loads registers is an ICGx5: in run 22 the ICGx3 of factor.g_files[5].pivot_gate drove 24
    # registers over 17 by 5 um and gave 77.5 ps at TT on the global-route estimates (about 30 fF; at 10 ps of input
    # slew the ICGx5's table gives 50 ps at that load, the ICGx3's 77).
    if {[llength [clock_loads $net]] > $direct_gate_loads} {
      $driver swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    } else {
      $driver swapMaster [[ord::get_db] findMaster [lindex $gate_masters 1]]
    }
  }
  lappend levels $depth
  incr index
}
puts "flow: [llength $branch_nets] tap and gate nets clustered, [llength [lsearch -all $levels 0]] direct, [llength [lsearch -all $levels 1]] with one level of branch buffers, [llength [lsearch -all $levels 2]] with two, [llength [lsearch -all -regexp $levels {^[3-9]}]] with more"

# Leave pclk to the tree builder
set builder_nets {}
set pending [list [[$block findBTerm pclk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend builder_nets $net
  foreach iterm [clock_loads $net] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set builder_nets [lmap net $builder_nets {$net getName}]
puts "flow: [llength $trunk_nets] trunk nets, [llength $builder_nets] pclk nets left to the tree builder"
