# Port buffers that stand far from their output port
#
# In run 23 the port buffer of scan_out[6] stood at x = 212.7 um, 177 um from its port on the bottom edge, beside the
# last flop of its scan chain, and the port read 340.2 ps of slew at SS on the ECO's extraction after the ECO's four
# slew rounds had raised the buffer's size one step each, against the kit's limit of 320 ps: the wire, not the driver,
# sets that slew. The procedures here find each output port over a share of its slew limit on the extracted
# parasitics whose net is a buffer driving the port alone, far from it, and move that buffer to the midpoint between
# its own driver and the port, so that each drives half of the wire. They are sourced by the hold ECO stage
# (flow/hold_eco.tcl), which legalizes the buffer, routes both of its nets again, and saves the database that the
# final stage extracts and times.

# The output ports over share of the 320 ps slew limit, by the timer's report on the loaded parasitics
proc ports_over_slew {share report} {
  set_max_transition [expr {$share * 320.0}] [current_design]
  report_check_types -max_slew -violators -digits 1 > $report
  set_max_transition 320.0 [current_design]
  set file [open $report]
  set log [read $file]
  close $file
  set ports {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1 && [llength [get_pins -quiet $name]] == 0 && [get_property $port direction] eq "output"} {
        lappend ports $name
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "port_buffers: cannot read the slew line '$line'"
    }
  }
  return [lsort -unique $ports]
}

# The centre of a rectangle, in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# For each named output port whose net is driven by a buffer alone and whose buffer stands more than min_distance um
# from the port (Manhattan), a list {port buffer x y}: the buffer's database instance and the midpoint, in database
# units, between the buffer's driver and the port. A port over the share that has no such buffer is named in the log
# and left, for the final stage's timing and sign-off to judge.
proc far_port_buffers {ports min_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port_buffers: no port $name in the database"
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "port_buffers: the net of $name is not one driver and its port"
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match BUF* $master]} {
      puts "flow: port_buffers: $name is driven by [$buffer getName], a $master, not a buffer, left"
      continue
    }
    lassign [box_centre [$bterm getBBox]] px py
    lassign [box_centre [$buffer getBBox]] bx by
    set distance [expr {double(abs($px - $bx) + abs($py - $by)) / $dbu}]
    set input [$buffer findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} {
      error "port_buffers: the input of [$buffer getName] has no driver"
    }
    lassign [box_centre [[$source getInst] getBBox]] sx sy
    puts [format "flow: port_buffers: %s driven by %s (%s), %.1f um from the port, its driver %s %.1f um from the port" \
      $name [$buffer getName] $master $distance [[$source getInst] getName] [expr {double(abs($px - $sx) + abs($py - $sy)) / $dbu}]]
    if {$distance <= $min_distance} {
      puts "flow: port_buffers: $name has its buffer within $min_distance um of the port, left"
      continue
    }
    lappend moves [list $name $buffer [expr {($sx + $px) / 2}] [expr {($sy + $py) / 2}]]
  }
  return $moves
}

# The fill or decap cell at least width wide whose origin lies nearest to x y (database units): its place is a legal
# site for a cell of that width
proc fill_cell_near {x y width} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} continue
    if {[$master getWidth] < $width} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Move each buffer of far_port_buffers into the place of the fill or decap cell nearest to its midpoint, and give the
# nets to route again. In a trial on run 22's routed database, buffers set at their midpoints for the detailed placer
# with every other cell held could not be legalized in four of six cases (DPL-0036), so the buffer takes a fill cell's
# site, which is legal by construction, and the final fill closes the gap that it leaves.
proc move_port_buffers {moves} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach move $moves {
    lassign $move name buffer x y
    set width [[$buffer getMaster] getWidth]
    set fill [fill_cell_near $x $y $width]
    if {$fill eq ""} {
      error "port_buffers: no fill cell of [expr {double($width) / $dbu}] um or more for the buffer of $name"
    }
    lassign [$fill getLocation] fx fy
    set orient [$fill getOrient]
    odb::dbInst_destroy $fill
    $buffer setPlacementStatus PLACED
    $buffer setOrient $orient
    $buffer setLocation $fx $fy
    lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    puts [format "flow: port_buffers: %s of %s moved to %.1f %.1f um, %.1f um from its midpoint" [$buffer getName] $name \
      [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}]]
  }
  return $nets
}

# Signal pins over the 320 ps slew limit whose net's driver is a logic cell: a buffer goes in at the driver
#
# In run 23 the threshold-voltage stage's extraction read 340.6 ps at SS on nine enable pins of the output stage's
# rdata_gate copies, all on the net of one INVx1, which the ECO's slew rounds had not listed on their own parasitics.
# Each such net gets a BUFx12f in the place of the fill cell nearest its driver, driving every load of the net; the
# driver then drives the buffer alone. Nets driven by buffers, clock gates, registers or macros are only reported.
proc logic_nets_over_slew {report} {
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set log [read $file]
  close $file
  set nets [dict create]
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "slew_buffers: the net of $name has no driver"
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(BUF|ICG|DFF|SDF|DHL|DLL|HB|fake)} $master]} {
        puts "flow: slew_buffers: $name is driven by [[$driver getInst] getName], a $master, left"
        continue
      }
      dict set nets [$net getName] [list $net $pin]
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_buffers: cannot read the slew line '$line'"
    }
  }
  return [dict values $nets]
}

# Insert the buffers; give the nets to route again
proc buffer_logic_nets {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lib_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
  if {$lib_cell eq ""} {
    error "slew_buffers: no Liberty cell BUFx12f_ASAP7_75t_R"
  }
  set width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getWidth]
  set changed {}
  set index 0
  foreach entry $nets {
    lassign $entry net pin
    set driver [$net getFirstOutput]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    set db_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr db_loads
      }
    }
    if {[llength $loads] != $db_loads || $db_loads == 0} {
      error "slew_buffers: the timer gives [llength $loads] loads on [$net getName], the database $db_loads"
    }
    lassign [box_centre [[$driver getInst] getBBox]] x y
    set fill [fill_cell_near $x $y $width]
    if {$fill eq ""} {
      error "slew_buffers: no fill cell wide enough near the driver of [$net getName]"
    }
    lassign [$fill getLocation] fx fy
    set orient [$fill getOrient]
    odb::dbInst_destroy $fill
    insert_buffer -buffer_cell $lib_cell -load_pins $loads -location [list [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]] \
      -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set buffer [[$new_net getFirstOutput] getInst]
    if {![string match slew_eco_* [$buffer getName]]} {
      error "slew_buffers: the buffer on [$net getName] was not found (driver [$buffer getName])"
    }
    $buffer setOrient $orient
    $buffer setLocation $fx $fy
    puts [format "flow: slew_buffers: %s (%s) on %s, %d loads, at %.1f %.1f um" [$buffer getName] [[$buffer getMaster] getName] \
      [$net getName] [llength $loads] [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
    set worst ""
    foreach load $loads {
      foreach path [find_timing_paths -to $load -path_delay max -scenes ss] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < 0.0} {
      error [format "slew_buffers: the loads of %s would keep %.1f ps of setup at SS behind the buffer" [$net getName] $worst]
    }
    puts "flow: slew_buffers: worst setup at SS on its loads [expr {$worst eq {} ? {none} : [format {%.1f ps} $worst]}]"
    lappend changed $net $new_net
    incr index
  }
  return $changed
}
