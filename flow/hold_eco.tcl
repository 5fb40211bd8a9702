# Hold ECO on the routed database after the threshold-voltage swap
#
# The ECO stage repairs hold on the extraction of the routed database and then sizes slew drivers and routes its
# changes again; the threshold-voltage stage times the result on a new extraction but only swaps flavours. An
# endpoint under the hold margin after the swap is mended here: each gets the kit's hold cells (HB1xp67
# to HB4xp67, RVT) in front of its pin, one or two in series, sized from the smallest until the endpoint reaches the
# margin at SS, TT and FF, stopping if its setup would fall under the setup margin. The fill around each endpoint is
# taken out, the detailed placer places the new cells with every other cell held, and only the touched nets are
# routed again. Output ports over 95% of their slew limit whose port buffer stands far from them get that buffer moved
# to a fill cell's site near the midpoint between its driver and the port, and a net whose pins stand over their slew
# limit and whose driver is a logic cell gets a buffer at its driver (both in flow/port_buffers.tcl). With none of
# these the database is kept unchanged.
# In run 21 the input scan_in[2] reached the first flop of scan chain 2 (factor.mac.kept_q[1][20], SI) through its
# port buffer alone, 121 um away, and missed hold by 9.6 ps at SS in sign-off after the swap, where the ECO's own
# repair had ended at +5.4 ps.

source flow/open.tcl
source flow/flavors.tcl
source flow/drt.tcl

foreach lib $swap_libs(ss) {
  read_liberty $lib
}
foreach corner {tt ff} {
  foreach lib [concat $cell_libs($corner) $swap_libs($corner)] {
    read_liberty $lib
  }
}
foreach scene {ss tt ff} {
  define_scene $scene -mode default -liberty [concat $cell_libs($scene) $swap_libs($scene) $macro_libs]
}

open_stage vt
check_cell_models
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The threshold-voltage stage swaps masters only, so the ECO database's extraction holds its wires
set hold_spef $build_dir/eco/$design.spef
if {![file exists $hold_spef] || [file mtime $hold_spef] < [file mtime $build_dir/eco/$design.odb]} {
  error "$hold_spef is missing or older than the ECO database, run flow/extract.tcl on it first"
}
foreach scene {ss tt ff} {
  read_spef -corner $scene $hold_spef
}

# Margins in ps: the hold margin, and the setup that a hold cell must leave on its endpoint
# The hold margin is 6 ps, above release 1.1's signed-off hold of +5.9 ps at FF (run 18), which a new release may not
# fall below. In run 21 it took three endpoints (the first sign-off read them at -4.1, +5.1 and +5.3 ps at FF); the
# next one, at +6.1 ps, keeps 17 ps of setup and could take no hold cell within the setup margin.
set hold_eco_margin 6.0
set hold_eco_setup_margin 25.0
set hold_eco_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_eco_limit 50

# The worst hold slack over the scenes at a pin, and the worst setup slack at SS
proc pin_hold {pin} {
  set worst 1e9
  foreach scene {ss tt ff} {
    set path [find_timing_paths -to $pin -path_delay min -scenes $scene]
    if {[llength $path] == 0} {
      error "hold_eco: no hold path to [get_full_name $pin] at $scene"
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc pin_setup {pin} {
  set path [find_timing_paths -to $pin -path_delay max -scenes ss]
  if {[llength $path] == 0} {
    error "hold_eco: no setup path to [get_full_name $pin] at ss"
  }
  return [get_property $path slack]
}

# Endpoints under the hold margin at any scene
set endpoints [dict create]
foreach scene {ss tt ff} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_eco_margin] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] $pin
  }
}
puts "flow: hold_eco: [dict size $endpoints] endpoints under $hold_eco_margin ps of hold at SS, TT or FF"
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_eco_before.rpt

# Output ports over 95% of their slew limit whose port buffer stands more than 40 um away move that buffer to the
# midpoint between its driver and the port (flow/port_buffers.tcl)
source flow/port_buffers.tcl
set port_slew_share 0.95
set port_buffer_distance 40.0
set slow_ports [ports_over_slew $port_slew_share $report_dir/hold_eco_port_slew.rpt]
set port_moves [far_port_buffers $slow_ports $port_buffer_distance]
puts "flow: hold_eco: [llength $slow_ports] output ports over [expr {round($port_slew_share * 100)}]% of their slew limit, [llength $port_moves] port buffers to move"
set slow_nets [logic_nets_over_slew $report_dir/hold_eco_slew.rpt]
puts "flow: hold_eco: [llength $slow_nets] logic-driven nets with pins over their slew limit to buffer"
if {[dict size $endpoints] == 0 && [llength $port_moves] == 0 && [llength $slow_nets] == 0} {
  puts "flow: hold_eco: nothing misses, the database is kept"
  save_stage hold
  exit
}
if {[dict size $endpoints] > $hold_eco_limit} {
  error "hold_eco: [dict size $endpoints] endpoints miss, more than the $hold_eco_limit that this stage mends one by one"
}

# Take the fill and decap cells out around each endpoint's flop only, and keep every cell's placement status, to hold
# them in place while the new cells are legalized
set hold_eco_clearing 5.0
set dbu [$block getDbUnitsPerMicron]
set cleared 0
dict for {name pin} $endpoints {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set reach [expr {round($hold_eco_clearing * $dbu)}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "FILLER*" $master] && ![string match "DECAP*" $master]} continue
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) <= $reach && abs($iy - $y) <= $reach} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
}
puts "flow: hold_eco: $cleared fill and decap cells taken out within $hold_eco_clearing um of the endpoints"
global_route -start_incremental
set held [dict create]
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
}

# Hold cells in front of each endpoint's pin
set changed_nets {}
set count 0
# The port buffers first, unheld so that the detailed placer legalizes them
foreach net [move_port_buffers $port_moves] {
  lappend changed_nets $net
}
foreach move $port_moves {
  dict unset held [[lindex $move 1] getName]
}
foreach net [buffer_logic_nets $slow_nets] {
  lappend changed_nets $net
}
dict for {name pin} $endpoints {
  set before_hold [pin_hold $pin]
  set before_setup [pin_setup $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set old_net [[sta::sta_to_db_pin $pin] getNet]
  # Up to two hold cells in series: the second is sized from the smallest again once the first is the slowest
  set done 0
  set buffers {}
  for {set stage 0} {$stage < 2 && !$done} {incr stage} {
    set buffer ""
    foreach cell $hold_eco_cells {
      set lib_cell [lindex [get_lib_cells */$cell] 0]
      if {$lib_cell eq ""} {
        error "hold_eco: no Liberty cell $cell"
      }
      # insert_buffer appends a number to the names that it is given: the hold cell is the new driver of the pin's net
      if {$buffer eq ""} {
        insert_buffer -buffer_cell $lib_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_eco_${count}_$stage -net_name hold_eco_net_${count}_$stage
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [[$iterm getInst] getName]
          }
        }
        if {![string match hold_eco_* $buffer]} {
          error "hold_eco: the hold cell in front of $name was not found (driver '$buffer')"
        }
        lappend changed_nets $net
      } else {
        replace_cell [get_cells $buffer] $lib_cell
      }
      set hold [pin_hold $pin]
      set setup [pin_setup $pin]
      puts [format "flow: hold_eco: %s with %s %s: hold %.1f ps (was %.1f), setup %.1f ps at SS (was %.1f)" $name $buffer $cell $hold $before_hold $setup $before_setup]
      if {$setup < $hold_eco_setup_margin} {
        error "hold_eco: $name would keep [format %.1f $setup] ps of setup with $cell, under $hold_eco_setup_margin ps"
      }
      if {$hold >= $hold_eco_margin} {
        set done 1
        break
      }
    }
    lappend buffers $buffer
  }
  if {!$done} {
    error "hold_eco: $name stays at [format %.1f $hold] ps of hold with two of the slowest hold cells"
  }
  puts "flow: hold_eco: [join $buffers {, }] in front of $name"
  lappend changed_nets $old_net
  incr count
}
# The touched nets lose their extracted parasitics here (the final stage extracts them again), so the figures above
# count only the pins' loads on them: in run 21 the hold cell's driver then read faster than on its wire

# Legalize the new cells with every other cell held
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_hold_eco.rpt

# Route the touched nets again
foreach net [lsort -unique $changed_nets] {
  if {$net eq "NULL"} {
    error "hold_eco: a touched net was not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: hold_eco: $count endpoints mended, [llength [lsort -unique $changed_nets]] nets to route again"
detailed_route_on_wires -output_drc $report_dir/hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed after the hold ECO"
}
check_antennas -report_file $report_dir/hold_eco_antennas.rpt

# Fill the cleared gaps: the swapped cells' rows need fill of their own flavour (DPL-0050 with LVT fill alone, run 21)
set hold_eco_fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend hold_eco_fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $hold_eco_fill
global_connect
check_supplies

# Save without extracting, so that the router's patches stay in the database; the final stage extracts and times it
save_stage hold
