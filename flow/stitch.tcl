# Scan chain stitching

source flow/open.tcl
open_stage gpl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net to its port
set clock_of_net [dict create]
proc clock_port {net} {
  global clock_of_net
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set port ""
  if {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  if {$port eq ""} {
    error "clock net $name reaches no clock port"
  }
  dict set clock_of_net $name $port
  return $port
}

# Sort the scan flops by clock
set flops(clk) {}
set flops(pclk) {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked by $clock"
  }
  lappend flops($clock) $inst
  incr scan_flops
}
puts "stitch: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"

# Find the flop behind a first stage
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set stages {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        lappend stages [$iterm getInst]
      }
    }
  }
  if {[llength $stages] != 1} {
    error "[$inst getName] feeds [llength $stages] flops, so its second stage is unclear"
  }
  return [lindex $stages 0]
}

# Pair each synchronizer's first stage with its second stage
# Each first stage shifts straight into its own second stage, because a first stage that ends a chain or feeds another flop's scan input fails the crossing check.
set first_stage_pattern {(\.meta|_reset_sync\.stage\\?\[0\\?\])(\\?\[[0-9]+\\?\])?(\$[^.]*)?$}
set follower [dict create]
foreach clock {clk pclk} {
  foreach inst $flops($clock) {
    if {[regexp $first_stage_pattern [$inst getName]]} {
      set second [next_stage $inst]
      if {[lsearch -exact $flops($clock) $second] < 0} {
        error "[$inst getName] and its second stage [$second getName] are on different clocks"
      }
      dict set follower $inst $second
    }
  }
}
puts "stitch: [dict size $follower] synchronizer first stages, each followed by its second stage"

# Group the flops into units
proc units_of {insts} {
  global follower
  set seconds [dict values $follower]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Order units in a serpentine from north to south
# Bands are ten rows high, which balances the runs across a slice against the climbs within a band.
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {units} {
  global band_height
  set top [tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 1}]]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {($top - $y) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $unit]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2 2]
  }
  return $order
}

# Cut the clk flops into slices
set core_chains 7
set units [lsort -integer -index 0 [units_of $flops(clk)]]
set total [llength $flops(clk)]
set taken [dict create]
set position 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
  set slice {}
  set count 0
  while {$count < $target} {
    while {[dict exists $taken $position]} {
      incr position
    }
    set index $position

    # Take the next single flop instead when a pair would overfill the slice
    if {$count + [llength [lindex $units $index 2]] > $target} {
      while {[dict exists $taken $index] || [llength [lindex $units $index 2]] != 1} {
        if {[incr index] >= [llength $units]} {
          error "no single flop is left to fill chain $chain"
        }
      }
    }
    dict set taken $index 1
    lappend slice [lindex $units $index]
    incr count [llength [lindex $units $index 2]]
  }
  set chain_flops($chain) [serpentine $slice]
}
set chain_flops(7) [serpentine [units_of $flops(pclk)]]

# Check chain membership
set seen [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach inst $chain_flops($chain) {
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is in chains [dict get $seen $inst] and $chain"
    }
    dict set seen $inst $chain
  }
  if {[dict exists $follower [lindex $chain_flops($chain) end]]} {
    error "chain $chain ends on the first stage [[lindex $chain_flops($chain) end] getName]"
  }
}
if {[dict size $seen] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain"
}

# Disconnect the RTL ties
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      $iterm disconnect
    } elseif {[regexp {^BUF} [[$driver getMaster] getName]] && [tie_driven [[$driver findITerm A] getNet]]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
    }
  }
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

# Connect the chains
set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  # Link the flops from the scan input
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive the scan output from a buffer beside the last flop
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $port_buffer 1]] connect $net
  [$buffer findITerm [lindex $port_buffer 2]] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  $buffer setLocation {*}[[lindex $chain_flops($chain) end] getLocation]
  $buffer setPlacementStatus PLACED

  # Report the length and the wiring between flops
  set wire 0
  set previous [lindex $chain_flops($chain) 0]
  foreach inst [lrange $chain_flops($chain) 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous $inst
  }
  lappend lengths [llength $chain_flops($chain)]
  puts [format "stitch: chain %d on %-4s %5d flops, %5.0f um between flops" $chain [expr {$chain < $core_chains ? "clk" : "pclk"}] \
    [llength $chain_flops($chain)] [expr {$wire / double($dbu)}]]
}

# Gate each scan output with the scan enable (flow/scan_gate.tcl), so that the outputs are 0 outside shift: the
# chains' last flops have no reset, and the outputs were unknown after reset in run 12 (project check four-state)
source flow/scan_gate.tcl
gate_scan_outputs [ungated_scan_outputs]

# Record the lengths for the shift simulation
odb::dbStringProperty_create $block scan_chain_lengths $lengths

# Check the driven scan ports
global_connect
check_supplies
read_constraints func
check_constraints

save_stage stitch
