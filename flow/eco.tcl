# Timing ECO on the routed database

source flow/open.tcl
source flow/fill.tcl
source flow/drt.tcl
source flow/scan_gate.tcl

# Add the fast corner for hold
foreach lib $cell_libs(ff) {
  read_liberty $lib
}
define_scene ss -mode default -liberty [concat $cell_libs(ss) $macro_libs]
define_scene ff -mode default -liberty [concat $cell_libs(ff) $macro_libs]

open_stage droute
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the extraction of the routed database into each scene and give the worst setup slack at SS and hold slack at
# FF, in ps
# The extraction runs in a session of its own (flow/extract.tcl), because extract_parasitics drops the router's
# patches and this stage saves the database.
proc time_routed {} {
  global build_dir design
  set spef $build_dir/droute/$design.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/droute/$design.odb]} {
    error "$spef is missing or older than the routed database, run flow/extract.tcl on it first"
  }
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "flow: eco routed: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
  report_tns -max -digits 1
  report_tns -min -digits 1
  return [list $setup $hold]
}

# Each net's pins, with the place, orientation and master of their cells
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    set sigType [$net getSigType]
    if {$sigType eq "POWER" || $sigType eq "GROUND"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The pins whose slew on the extracted parasitics is above a share of their limit
# The limit is the Liberty's (320 ps on the kit's inputs); a design-wide max transition at the share makes the timer
# list the pins that come near it, and is set back to the Liberty's after.
proc slew_pins_over {share} {
  global report_dir
  set_max_transition [expr {$share * 320.0}] [current_design]
  set path $report_dir/eco_slew_[expr {round($share * 100)}].rpt
  report_check_types -max_slew -violators -digits 1 > $path
  set_max_transition 320.0 [current_design]
  set log [read [set file [open $path]]]
  close $file
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: cannot read the slew line '$line'"
    }
  }
  return [lsort -unique $pins]
}

# Size up the cells that drive pins over a share of their slew limit, on the extracted parasitics
# repair_design reads no extracted parasitics here (EST-0027, it falls back to wire load models): in run 19 it found 2
# of the 22 pins over their limit. Sign-off then read 357 ps at SS on the loads of two placement buffers (BUFx6f on 80
# and 82 loads) that the placement estimate put at 200 ps. The wire's resistance and capacitance stay those of the
# extraction while the driver grows, so each round is timed again without a new extraction. Flops, clock gates and
# drivers that are already the strongest cell of their function that the resizer may use are listed and left; a
# driver's own input grows, so its driver may come up in the next round.
set slew_driver_share 0.85
set slew_driver_rounds 4

# The drive strength in a cell name's x field, as a number: x1p5 is 1.5, xp67 is 0.67, x6f is 6
proc drive_strength {drive} {
  set number [string map {p .} [string trimright $drive f]]
  if {[string index $number 0] eq "."} {
    set number "0$number"
  }
  return $number
}

# The next stronger cell of the same function and flavour that the resizer may use, or "" for none
proc next_stronger {master} {
  global resizer_dont_use
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive flavour]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${function}x(\[0-9p\]+f?)_ASAP7_75t_$flavour\$" $name -> other]} continue
    set barred 0
    foreach pattern $resizer_dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || [drive_strength $other] <= [drive_strength $drive]} continue
    if {$best eq "" || [drive_strength $other] < [drive_strength $best]} {
      set best $other
    }
  }
  return [expr {$best eq "" ? "" : "${function}x${best}_ASAP7_75t_$flavour"}]
}

proc upsize_slew_drivers {} {
  global slew_driver_share slew_driver_rounds
  set resized 0
  for {set round 1} {$round <= $slew_driver_rounds} {incr round} {
    set pins [slew_pins_over $slew_driver_share]
    set drivers [dict create]
    foreach name $pins {
      # A port where no pin has the name
      set pattern $name
      set pin [get_pins -quiet $pattern]
      if {[llength $pin] == 1} {
        set net [get_nets -of_objects $pin]
      } elseif {[llength [get_ports -quiet $pattern]] == 1} {
        set net [get_nets -quiet $pattern]
      } else {
        error "eco: the slew report's pin $name matches no single pin or port"
      }
      if {[llength $net] != 1} {
        error "eco: no single net found at the slew report's pin $name"
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] $inst
      }
    }
    puts "flow: eco: slew round $round: [llength $pins] pins over [expr {round($slew_driver_share * 100)}]% of their limit, [dict size $drivers] drivers"
    if {[dict size $drivers] == 0} break
    set changed 0
    dict for {name inst} $drivers {
      set master [get_property $inst ref_name]
      # Clock gates and the clock tree's cells are sized by the clock plan, and flops keep their scan twins
      if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} {
        puts "flow: eco: slew driver $name is a $master, left"
        continue
      }
      set next [next_stronger $master]
      if {$next eq ""} {
        puts "flow: eco: slew driver $name is a $master, the strongest of its kind that may be used, left"
        continue
      }
      # The first library's cell: the scenes' libraries hold the same names, and the instance takes the master
      set target [lindex [get_lib_cells -quiet */$next] 0]
      if {$target eq "" || ![replace_cell $inst $target]} {
        error "eco: cannot size $name from $master to $next"
      }
      incr changed
    }
    incr resized $changed
    if {$changed == 0} break
  }
  set left [slew_pins_over 1.0]
  puts "flow: eco: $resized driver sizes raised, [llength $left] pins over their slew limit after: [lrange $left 0 19]"
  return $resized
}

# With ECO_REPAIR=0 the routed database is kept as it is, untimed here, and the threshold-voltage stage times it
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "flow: eco: repair turned off (ECO_REPAIR=0), the routed database is kept as it is"
  save_stage eco
  exit
}

lassign [time_routed] setup hold
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/eco_hold_before.rpt

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "flow: eco routed: $slew_misses pins over their slew limit, $cap_misses over their capacitance limit"

# Scan outputs gated by the scan enable (flow/scan_gate.tcl)
set ungated [ungated_scan_outputs]
puts "flow: eco: [llength $ungated] scan outputs to gate"

set near_slew [llength [slew_pins_over $slew_driver_share]]
puts "flow: eco routed: $near_slew pins over [expr {round($slew_driver_share * 100)}]% of their slew limit"

if {$setup >= 0 && $hold >= 0 && $near_slew == 0 && $cap_misses == 0 && [llength $ungated] == 0} {
  puts "flow: eco: nothing misses, the routed database is kept"
  save_stage eco
  exit
}


# Take the fill out, and note every net's pins ahead of the changes
remove_fillers
set before [net_signatures]
set cells_before [llength [$block getInsts]]


# Repair on the extracted parasitics: setup first, then hold with the kit's hold buffers and the 5 ps margin of global routing
set_dont_use [get_lib_cells $resizer_dont_use]
global_route -start_incremental
# The gates on the scan outputs, inside the incremental global route so that their nets get guides
gate_scan_outputs $ungated
# Slew and load first: on run 12's database the scan enable's second level of buffers saw 0.8 to 1.0 ns at SS; in a
# trial there, repair_design on the extracted parasitics took the 214 pins over their slew limit to 4 (47 buffers)
# It runs whether or not a pin misses, as in run 19's ECO (22 pins over).
# scan_en free, as in flow/place.tcl
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Setup by sizing and pin swaps only: on run 20's routed database the setup repair stopped on RSZ-0074 in its first
# pass (no tree from the global routes for the net of hold buffer hold21391, found route to 1 pins of 3), with and
# without buffering and cloning; run 19's ECO met setup by resizing 5 cells
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
# Slew drivers last: sized ahead of the repairs in run 20, the setup repair's first pass stopped on RSZ-0074 (no tree
# from the global routes for a hold buffer's net), where run 19's repairs in this order had run through
upsize_slew_drivers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_eco.rpt

# Take the wires off every net whose pins changed or moved, so that the detailed router builds them again
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "flow: eco changed [expr {[llength [$block getInsts]] - $cells_before}] cells in number, [dict size $after] nets, $rerouted nets to route again"

# Route in at most ECO_ROUTE_ITERATIONS passes, since on a database with the first pass's markers the router's later
# passes repair the whole die, not only the ECO's nets
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
detailed_route_on_wires -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed after the eco"
}
check_antennas -report_file $report_dir/eco_antennas.rpt

# Fill the rows again
fill_rows

# Save without extracting, so that the router's patches stay in the database
puts "flow: eco: the repaired database is extracted and timed by the threshold-voltage stage"
save_stage eco
