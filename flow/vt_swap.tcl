# Threshold-voltage swap

set vt_start [clock seconds]

proc vt_log {message} {
  global vt_start
  puts "flow: vt_swap: $message ([expr {[clock seconds] - $vt_start}] s)"
}

# Check the session: scenes ss and ff (tt too where defined) that hold every flavour's Liberty, and vt_spef, the
# SPEF that each of them read
if {![info exists vt_spef] || ![file exists $vt_spef]} {
  error "vt_swap: set vt_spef to the SPEF that the session read"
}
set vt_scenes {}
foreach scene {ss tt ff} {
  if {![catch {sta::find_scene $scene} object] && $object ne "NULL"} {
    lappend vt_scenes $scene
  }
}
if {"ss" ni $vt_scenes || "ff" ni $vt_scenes} {
  error "vt_swap: the session needs the scenes ss and ff, it has [join $vt_scenes {, }]"
}
foreach tag {R SL} {
  if {[llength [get_lib_cells -quiet */INVx1_ASAP7_75t_$tag]] == 0} {
    error "vt_swap: no Liberty of the _$tag cells is loaded, so no scene can time them"
  }
}

# Add the masters of the other flavours, whose footprints and pins are those of LVT
foreach tag {R SL} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$tag] eq "NULL"} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
set block [ord::get_db_block]

# Give the worst slack of a scene's paths in ps, setup (max) or hold (min)
proc scene_slack {scene min_max} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path_end slack])}]
  }
  return $worst
}

# Give setup WNS, hold WNS per scene and the slew and load misses, with TNS only outside the swap loops
# Between swaps the tool's running TNS went wrong on run 14's database (-24.5 ns beside a setup WNS of +10.1 ps),
# while after the last swap it agreed with the parasitics read again.
proc timing_figures {{with_tns 0}} {
  global vt_scenes
  set figures [dict create setup [scene_slack ss max]]
  if {$with_tns} {
    dict set figures tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  }
  foreach scene $vt_scenes {
    dict set figures hold_$scene [scene_slack $scene min]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  return $figures
}

proc format_figures {figures} {
  set text [format "setup WNS %.1f ps" [dict get $figures setup]]
  if {[dict exists $figures tns]} {
    append text [format " TNS %.1f ps" [dict get $figures tns]]
  }
  append text " at ss"
  dict for {key value} $figures {
    if {[string match hold_* $key]} {
      append text [format ", hold %.1f ps at %s" $value [string range $key 5 end]]
    }
  }
  append text ", [dict get $figures slew] slew and [dict get $figures cap] capacitance misses"
  return $text
}

# Count the standard cells by flavour as the share check does, without taps, fill, decaps and macros
proc flavour_counts {} {
  global block
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc format_counts {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [format "%d LVT, %d RVT, %d SLVT cells, SLVT share %.2f%%" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

set before [timing_figures 1]
set counts_before [flavour_counts]
vt_log "before: [format_figures $before]"
vt_log "before: [format_counts $counts_before]"

# Collect the swappable cells: logic cells off the clock network, with their output pins
# Flops, latches and clock gates keep their flavour, and so does every cell with a pin on a clock net, because a
# clock cell of another flavour moves the skew that the tree stage balanced.
set candidates {}
set outputs [dict create]
set base_name [dict create]
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [$db_inst isDoNotTouch]} continue
  if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base]} continue
  set on_clock 0
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} continue
  set pins [get_pins -of_objects $inst -filter "direction==output"]
  if {[llength $pins] == 0} continue
  lappend candidates $inst
  dict set outputs $inst $pins
  dict set base_name $inst $base
}
vt_log "[llength $candidates] logic cells off the clock network may change flavour"

# Find the library cells of each flavour once
set lib_cells [dict create]
proc lib_cell {base tag} {
  global lib_cells
  if {![dict exists $lib_cells $base/$tag]} {
    dict set lib_cells $base/$tag [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$tag] 0]
  }
  return [dict get $lib_cells $base/$tag]
}

proc flavour_of {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst liberty_cell] name] -> tag
  return $tag
}

proc swap {inst tag} {
  global base_name
  set target [lib_cell [dict get $base_name $inst] $tag]
  if {$target eq "" || ![replace_cell $inst $target]} {
    error "vt_swap: cannot swap [get_full_name $inst] to [dict get $base_name $inst]_ASAP7_75t_$tag"
  }
}

# Give the worst slack through a cell's outputs, setup (slack_max) or hold (slack_min), over every scene
proc cell_slack {inst property} {
  global outputs
  set worst 1e30
  foreach pin [dict get $outputs $inst] {
    set slack [sta::pin_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_slew {inst} {
  global outputs
  set worst 0.0
  foreach pin [dict get $outputs $inst] {
    set worst [expr {max($worst, [sta::pin_property $pin slew_max])}]
  }
  return $worst
}

# Give the worst slew at the loads of a cell's outputs, in ps, which the wire can raise well above the driver's
proc load_slew {inst} {
  global outputs
  set worst 0.0
  foreach pin [dict get $outputs $inst] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [sta::pin_property $load slew_max]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

# Swap to RVT where setup slack is ample, in tiers of falling slack
# A cell whose paths fall under the margin after its tier goes back to LVT and stays there, and so does a cell that
# leaves a slew over rvt_load_slew_limit at one of its loads. A tier that still adds slew or capacitance misses is
# taken back whole and ends the RVT pass. The load check came in after run 17, where the tier from 250 ps added 16
# slew misses at loads of long nets, whose drivers were under the driver limit of 250 ps, and was taken back whole;
# the load limit keeps 20 ps under the kit's 320 ps.
# The margin was 50 ps up to run 20, kept for a step from the flow's extraction to the sign-off one that did not
# come: this stage's last setup WNS at SS equalled sign-off's in runs 19 (+12.2 ps) and 20 (+16.4 ps), and hold
# differed by at most 0.6 ps. At 50 ps the tier from 80 ps kept 2,784 of 7,379 cells in run 20, whose idle power at
# SS was 2.250 mW against run 18's 2.229, with 48,592 LVT cells leaking 1.02 mW of it. A margin of 25 ps and two
# more tiers take more of those cells to RVT, which leaks about a tenth as much.
set rvt_tiers {400 250 160 110 80 60 45}
set rvt_margin 25.0
set rvt_slew_limit 200.0
set rvt_load_slew_limit 300.0

# Keep XOR2, XNOR2 and HAxp5 out of RVT, because their arcs in the kit's RVT FF Liberty differ from the SS ones
# (STA-1111), and the fast scene would time those arcs with slow data
set rvt_excluded {^(XOR2|XNOR2|HAxp5)}
set locked [dict create]
set slew_misses [dict get $before slew]
set cap_misses [dict get $before cap]
foreach tier $rvt_tiers {
  set batch {}
  foreach inst $candidates {
    if {[dict exists $locked $inst] || [flavour_of $inst] ne "L" || [regexp $rvt_excluded [dict get $base_name $inst]]} continue
    if {[cell_slack $inst slack_max] >= $tier && [cell_slew $inst] < $rvt_slew_limit} {
      lappend batch $inst
    }
  }
  foreach inst $batch {
    swap $inst R
  }
  set swapped [llength $batch]
  for {set round 1} {$round <= 4} {incr round} {
    set undo {}
    foreach inst $batch {
      if {[flavour_of $inst] eq "R" && ([cell_slack $inst slack_max] < $rvt_margin || [cell_slew $inst] > $rvt_slew_limit * 1.25
                                       || [load_slew $inst] > $rvt_load_slew_limit)} {
        lappend undo $inst
      }
    }
    if {[llength $undo] == 0} break
    foreach inst $undo {
      swap $inst L
      dict set locked $inst 1
    }
    incr swapped -[llength $undo]
  }
  set figures [timing_figures]
  vt_log "RVT tier from $tier ps: $swapped of [llength $batch] cells kept, [format_figures $figures]"
  if {[dict get $figures slew] > $slew_misses || [dict get $figures cap] > $cap_misses} {
    foreach inst $batch {
      if {[flavour_of $inst] eq "R"} {
        swap $inst L
      }
      dict set locked $inst 1
    }
    vt_log "RVT tier from $tier ps taken back, it added slew or capacitance misses: [format_figures [timing_figures]]"
    break
  }
}

# Swap to SLVT on the failing and near-failing paths, worst first, up to 10% of the cells (Specification, Timing plan)
# Only cells with hold slack to spare are taken, since SLVT also speeds up the hold paths through them, and a cell
# that leaves a hold path under the floor at any scene goes back.
# The target was 10 ps up to run 20. With the RVT margin of 25 ps, the RVT tiers took setup WNS at SS from +7.9 to
# +11.1 ps on run 20's ECO database, above that target, so no cell went to SLVT, where in run 20 the 17 cells of its
# SLVT round had raised it to +16.4 ps. Paths under 20 ps are taken.
set slvt_target 20.0
set slvt_share_limit 10.0
set slvt_rounds 4
set hold_guard 15.0
set hold_floor 5.0
set counts [flavour_counts]
set cells_counted [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_limit [expr {int($cells_counted * $slvt_share_limit / 100.0)}]
for {set round 1} {$round <= $slvt_rounds} {incr round} {
  set room [expr {$slvt_limit - [dict get [flavour_counts] SL]}]
  set ranked {}
  foreach inst $candidates {
    if {[flavour_of $inst] eq "SL" || [dict exists $locked $inst]} continue
    set slack [cell_slack $inst slack_max]
    if {$slack < $slvt_target && [cell_slack $inst slack_min] >= $hold_guard} {
      lappend ranked [list $slack $inst]
    }
  }
  set batch {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$room - 1}]] {
    set inst [lindex $entry 1]
    dict set previous $inst [flavour_of $inst]
    swap $inst SL
    lappend batch $inst
  }
  if {[llength $batch] == 0} {
    vt_log "SLVT round $round: no cell left to swap ($room cells of room)"
    break
  }
  set undone 0
  for {set check 1} {$check <= 4} {incr check} {
    set undo {}
    foreach inst $batch {
      if {[flavour_of $inst] eq "SL" && [cell_slack $inst slack_min] < $hold_floor} {
        lappend undo $inst
      }
    }
    if {[llength $undo] == 0} break
    foreach inst $undo {
      swap $inst [dict get $previous $inst]
      dict set locked $inst 1
    }
    incr undone [llength $undo]
  }
  vt_log "SLVT round $round: [expr {[llength $batch] - $undone}] of [llength $batch] cells kept, [format_figures [timing_figures]]"
}

# Compare the incremental timing with a fresh annotation of the same parasitics
set agreement_ps 0.05
# Read the SPEF again into every scene, because the swaps leave the reduced parasitics of the changed nets behind
# and a fresh session reads them anew.
set incremental [timing_figures 1]
vt_log "incremental: [format_figures $incremental]"
foreach scene $vt_scenes {
  read_spef -corner $scene $vt_spef
}
set fresh [timing_figures 1]
vt_log "parasitics read again: [format_figures $fresh]"
set drift 0.0
dict for {key value} $fresh {
  set drift [expr {max($drift, abs($value - [dict get $incremental $key]))}]
}
vt_log [format "incremental and fresh timing differ by at most %.2f" $drift]
if {$drift > $agreement_ps} {
  error "vt_swap: the incremental timing does not agree with the parasitics read again"
}

# Stop where the swap left setup or hold worse than it found them
if {[dict get $fresh setup] < [dict get $before setup] - $agreement_ps} {
  error "vt_swap: setup WNS at ss went from [dict get $before setup] to [dict get $fresh setup] ps"
}
foreach scene $vt_scenes {
  set floor [expr {min([dict get $before hold_$scene], $hold_floor)}]
  if {[dict get $fresh hold_$scene] < $floor} {
    error "vt_swap: hold WNS at $scene is [dict get $fresh hold_$scene] ps, under $floor ps"
  }
}

set counts_after [flavour_counts]
vt_log "after: [format_figures $fresh]"
vt_log "after: [format_counts $counts_after]"
