# Floorplan and scan target check

source flow/settings.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $::env(PLACED)"

# Rows of signoff/pending that name one of these items
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan-\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# Record one item
set passed 0
set failed 0
set waived 0
proc result {item ok detail} {
  global passed failed waived pending
  if {$ok} {
    incr passed
    set verdict PASS
  } elseif {"floorplan-$item" in $pending} {
    incr waived
    set verdict PENDING
  } else {
    incr failed
    set verdict FAIL
  }
  puts [format "check_floorplan: %-8s %-12s %s" $verdict $item $detail]
}

# Microns from database units
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Utilization against the 53% start, allowing for taps, ties, port buffers and repair
set tolerance 5.0
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of %.0f um2 against %.0f%% +- %.0f" $utilization $core_area $target $tolerance]

# Outline ratio
set ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($ratio - $aspect_ratio) < 0.02}] \
  [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

# Cells on rows and sites, so legalized
set legal 1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {($y - [$core yMin]) % $row_height || ($x - [$core xMin]) % $site_width} {
    set legal 0
    break
  }
}

# Pin edge of each macro from its signal pins
foreach inst $macros {
  set box [$inst getBBox]
  set pins_x 0.0
  set pins_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pins_y [expr {$pins_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set pins_x [expr {$pins_x / $count}]
  set pins_y [expr {$pins_y / $count}]
  set distances [list \
    west [expr {$pins_x - [$box xMin]}] east [expr {[$box xMax] - $pins_x}] \
    south [expr {$pins_y - [$box yMin]}] north [expr {[$box yMax] - $pins_y}]]
  set pin_edge($inst) [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

# Free rows in front of an edge, up to the next macro halo or the core edge, or the beam strip for logic
proc free_rows {inst edge {use_strips 0}} {
  global macros core macro_halo beam_strip
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set strip [expr {$use_strips ? round($beam_strip * [[ord::get_db_block] getDbUnitsPerMicron]) : 0}]
  switch $edge {
    west {
      set limit [expr {[$core xMin] + $strip}]
      foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin] && [$ob xMax] <= [$box xMin]} {
          set limit [expr {max($limit, [$ob xMax] + $halo)}]
        }
      }
      return [expr {[$box xMin] - $halo - $limit}]
    }
    east {
      set limit [expr {[$core xMax] - $strip}]
      foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin] && [$ob xMin] >= [$box xMax]} {
          set limit [expr {min($limit, [$ob xMin] - $halo)}]
        }
      }
      return [expr {$limit - [$box xMax] - $halo}]
    }
    south {
      set limit [$core yMin]
      foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMax] <= [$box yMin]} {
          set limit [expr {max($limit, [$ob yMax] + $halo)}]
        }
      }
      return [expr {[$box yMin] - $halo - $limit}]
    }
    north {
      set limit [$core yMax]
      foreach other $macros {
        set ob [$other getBBox]
        if {$other ne $inst && [$ob xMin] < [$box xMax] && [$ob xMax] > [$box xMin] && [$ob yMin] >= [$box yMax]} {
          set limit [expr {min($limit, [$ob yMin] - $halo)}]
        }
      }
      return [expr {$limit - [$box yMax] - $halo}]
    }
  }
}

# Macro legality
set problems {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "[$inst getName] off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] not fixed"
  }
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "[llength $macros] macros on grid, inside the core and fixed"}]

# Orientation, every pin edge facing at least one channel of rows
set problems {}
foreach inst $macros {
  set need [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $output_channel : $min_channel}]
  set rows [um [free_rows $inst $pin_edge($inst) 1]]
  if {$rows < $need - 0.01} {
    lappend problems [format "%s pins face %s onto %.1f um of logic rows" [$inst getName] $pin_edge($inst) $rows]
  }
}
result orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "every pin edge faces $min_channel um of rows or more, the output buffer $output_channel um"}]

# Channels between macros and to the core edge, either closed or wide enough for taps
set problems {}
set narrowest 1e9
foreach inst $macros {
  foreach edge {west east south north} {
    set rows [um [free_rows $inst $edge]]
    set box [$inst getBBox]
    set flush [expr {
      ($edge eq "west" && [$box xMin] - [$core xMin] < 270) || ($edge eq "east" && [$core xMax] - [$box xMax] < 270) ||
      ($edge eq "south" && [$box yMin] - [$core yMin] < 270) || ($edge eq "north" && [$core yMax] - [$box yMax] < 270)}]
    if {$flush || $rows < -2 * $macro_halo + 0.27} continue
    set narrowest [expr {min($narrowest, $rows)}]
    if {$rows < $min_channel - 0.01} {
      lappend problems [format "%s %s %.1f um" [$inst getName] $edge $rows]
    }
  }
}
result channels [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : [format "narrowest channel %.1f um" $narrowest]}]

# No bank pin edge in front of the output buffer's pins
set problems {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set outbuf $inst
  }
}
set ob [$outbuf getBBox]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set same_rows [expr {[$box yMin] < [$ob yMax] && [$box yMax] > [$ob yMin]}]
  if {$same_rows && $pin_edge($outbuf) eq "west" && $pin_edge($inst) eq "east" && [$box xMax] <= [$ob xMin]} {
    lappend problems [$inst getName]
  }
  if {$same_rows && $pin_edge($outbuf) eq "east" && $pin_edge($inst) eq "west" && [$box xMin] >= [$ob xMax]} {
    lappend problems [$inst getName]
  }
}
result output-side [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "facing the output buffer: [join $problems {, }]" : "no bank faces the output buffer's pins"}]

# Keep-outs, no row inside a macro halo, and no standard cell once they are legalized
set halo [expr {round($macro_halo * $dbu)}]
proc in_halo {box} {
  global macros halo
  foreach macro $macros {
    set mb [$macro getBBox]
    if {[$box xMax] > [$mb xMin] - $halo && [$box xMin] < [$mb xMax] + $halo &&
        [$box yMax] > [$mb yMin] - $halo && [$box yMin] < [$mb yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set blocked_rows 0
foreach row [$block getRows] {
  if {[in_halo [$row getBBox]]} {
    incr blocked_rows
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {$legal && ![[$inst getMaster] isBlock] && [in_halo [$inst getBBox]]} {
    incr intruders
  }
}
if {$legal} {
  result keep-outs [expr {$blocked_rows == 0 && $intruders == 0}] \
    "$blocked_rows rows and $intruders cells inside the $macro_halo um halos"
} else {
  result keep-outs [expr {$blocked_rows == 0}] \
    "$blocked_rows rows inside the $macro_halo um halos, cells not legalized yet"
}

# Macro sites, RAMs on the north and south edges, Gram and coefficients north-east, output buffer south centre
set problems {}
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set north [expr {[$core yMax] - [$box yMax] < 270}]
  set south [expr {[$box yMin] - [$core yMin] < 270}]
  if {$master in {fakeram7_256x32 fakeregfile_128x64} && !($north && [$box xMin] > $centre)} {
    lappend problems "[$inst getName] not north-east"
  }
  if {$master eq "fakeregfile_64x64" && !$south} {
    lappend problems "[$inst getName] not on the south edge"
  }
  if {$master eq "fakeram7_64x256" && !($south && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) < 0.2 * [$core dx])} {
    lappend problems "[$inst getName] not south centre"
  }
}
result macro-sites [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "macros on their planned edges"}]

# Pin sides per port group
set sides {
  north {s_axis_* apb_* irq clk rst_n pclk presetn scan_en scan_in*}
  south {m_axis_* scan_out*}
  west {beam_in*}
  east {beam_out*}
}
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side ""
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  set wanted ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend problems "$name on '$side'"
  }
  incr counted
}
result pin-sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "$counted ports on their edges"}]

# Beam stage fences along the west and east edges, whole cells once legalized and cell centres before
set problems {}
foreach side {west east} {
  set region [$block findRegion beam_$side]
  if {$region eq "NULL"} {
    lappend problems "no beam_$side fence"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set at_edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  if {!$at_edge || abs([um [$box getDX]] - $beam_strip) > 0.01} {
    lappend problems "beam_$side is not a $beam_strip um strip on the $side edge"
  }
  set outside 0
  set members [[$block findGroup beam_$side] getInsts]
  foreach inst $members {
    set cell [$inst getBBox]
    set xl [expr {$legal ? [$cell xMin] : ([$cell xMin] + [$cell xMax]) / 2}]
    set xh [expr {$legal ? [$cell xMax] : ([$cell xMin] + [$cell xMax]) / 2}]
    if {$xl < [$box xMin] || $xh > [$box xMax]} {
      incr outside
    }
  }
  if {[llength $members] == 0 || $outside > 0} {
    lappend problems "beam_$side holds [llength $members] flops, $outside outside"
  }
}
result beam-fences [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "both beam stages inside their $beam_strip um strips"}]

# Routing layers, no signal above M7 in the settings, the pins or the wires
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
foreach layers [list $signal_layers $clock_layers [list $pin_layer_horizontal $pin_layer_vertical]] {
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend problems "setting uses $layer"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}
result layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "signals on M7 and below"}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set net [$other getNet]
      }
    }
  }
  return ""
}

# Scan inputs and output ports that a net reaches through buffers, inverters and the scan-out gates
proc scan_loads {net} {
  set flops {}
  set ports {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set through_gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {$through_gate || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

# Scan chains, traced from scan_in through the scan flops to scan_out
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  lappend scan_flops $inst
  if {[$si getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  result chains 0 "not checked, none of the [llength $scan_flops] scan flops is stitched yet"
} else {
  set first_stage_pattern {(\.meta|_reset_sync\.stage\\?\[0\\?\])(\\?\[[0-9]+\\?\])?(\$[^.]*)?$}
  set problems {}
  set visited [dict create]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ports {}
    while {$net ne "NULL"} {
      lassign [scan_loads $net] next ports
      if {[llength $next] > 1} {
        lappend problems "chain $chain forks into [llength $next] scan inputs after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
        break
      }
      if {[llength $next] == 0} break
      set last [lindex $next 0]
      if {[dict exists $visited $last]} {
        lappend problems "[$last getName] in two chains"
        break
      }
      dict set visited $last $chain
      set clock [clock_root [$last findITerm CLK]]
      if {$clock ne [expr {$chain == 7 ? "pclk" : "clk"}]} {
        lappend problems "[$last getName] on $clock in chain $chain"
      }
      incr length
      set net [[$last findITerm QN] getNet]
      set ports {}
    }
    if {"scan_out\[$chain\]" ni $ports} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$last ne "" && [regexp $first_stage_pattern [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  if {[dict size $visited] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops in no chain"
  }
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "chains 0 to 6 differ in length ([join $core_lengths { }])"
  }
  result chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] ", "] : "8 chains of [join $lengths { }] flops"}]
}

puts "check_floorplan: $passed passed, $failed failed, $waived pending"
if {$failed > 0} {
  exit 1
}
