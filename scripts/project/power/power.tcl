# Standard-cell power at full, partial and idle load

source flow/open.tcl
source flow/flavors.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final/$design.odb"}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$build_dir/power"}]
set start [clock seconds]

# Stop with a failure on any error, so that a check that cannot run never passes
proc fail {message} {
  puts "power: $message"
  puts "power: FAIL"
  exit 1
}

# Give the time since the start
proc elapsed {} {
  global start
  return "[expr {[clock seconds] - $start}] s"
}

# Add the swapped flavours and the typical corner beside the slow one
foreach lib [concat $swap_libs(ss) $cell_libs(tt) $swap_libs(tt)] {
  read_liberty $lib
}
define_scene ss -mode default -liberty [concat $cell_libs(ss) $swap_libs(ss) $macro_libs]
define_scene tt -mode default -liberty [concat $cell_libs(tt) $swap_libs(tt) $macro_libs]

# Open the database
if {![file exists $database]} {
  fail "$database not found"
}
puts "power: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "$database holds no $design design"
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
file mkdir $work

# Read the functional constraints, with propagated clocks once a tree is built
# A clock port that still drives hundreds of pins has no tree yet.
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks < 64}]
if {[catch {read_constraints func} message]} {
  fail $message
}
puts "power: clock tree [expr {$::clock_tree_built ? {built} : {not built, clocks ideal}}]"

# Collect the flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend flops $inst
  }
}

# Find the beam stages by the beam pipe's register names, as the floorplan does
set beam_prefix ""
foreach inst $flops {
  if {[string match "*.west_stage*" [$inst getName]]} {
    set beam_prefix [string range [$inst getName] 0 [string last ".west_stage" [$inst getName]]]
    break
  }
}
if {$beam_prefix eq ""} {
  fail "no flops of the beam pipe were found"
}
set beam [dict create]
foreach inst $flops {
  if {[string first $beam_prefix [$inst getName]] == 0} {
    dict set beam [$inst getName] flop
  }
}
set beam_flops [dict size $beam]
if {$beam_flops != 1024} {
  fail "the beam pipe has $beam_flops flops, not 1024"
}

# Follow the beam nets from the input ports and the beam flops through buffers and inverters
proc passes_signal {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match "beam_in*" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
dict for {name kind} $beam {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set beam_buffers 0
set beam_escapes 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $beam [$inst getName]]} continue
    if {[passes_signal $inst]} {
      dict set beam [$inst getName] buffer
      incr beam_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      # A chain that ends in the beam pipe reaches its scan output through the scan enable's gate, held low outside shift
      continue
    } else {
      puts "power: [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] loads beam net [$net getName]"
      incr beam_escapes
    }
  }
}
if {$beam_escapes > 0} {
  fail "$beam_escapes pins outside the beam pipe load its nets"
}

# Add the clock buffers whose every load is in the beam pipe, from the flops up
set pending {}
dict for {name kind} $beam {
  if {$kind eq "flop"} {
    lappend pending [[[$block findInst $name] findITerm CLK] getNet]
  }
}
set beam_clock_buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set own 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![dict exists $beam [[$iterm getInst] getName]]} {
      set own 0
    }
  }
  if {!$own || $driver eq "NULL" || [dict exists $beam [$driver getName]] || ![passes_signal $driver]} continue
  dict set beam [$driver getName] clock
  incr beam_clock_buffers
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} {
      lappend pending [$input getNet]
    }
  }
}

# Pick the timing views of the beam cells through their database objects, because escaped names do not match as patterns
set beam_cells {}
foreach cell [get_cells *] {
  if {[dict exists $beam [[sta::sta_to_db_inst $cell] getName]]} {
    lappend beam_cells $cell
  }
}
if {[llength $beam_cells] != [dict size $beam]} {
  fail "only [llength $beam_cells] of the [dict size $beam] beam cells were found"
}
puts "power: beam stages left out: $beam_flops flops under $beam_prefix, $beam_buffers cells on their nets, $beam_clock_buffers clock buffers of their own"

# Find the clock network by sig type and by tracing up from the clock pins
# Gated nets that the tree builder leaves alone keep sig type SIGNAL, so the cells that drive a clock pin directly or
# through buffers and inverters count too. Flops are sinks, not part of it.
proc in_clock_tree {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && (![$master isSequential] || [$master findMTerm GCLK] ne "NULL")}]
}
set clock_network [dict create]
set clock_nets [dict create]
set typed_clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr typed_clock_nets
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [in_clock_tree [$driver getInst]]} {
    dict set clock_network [[$driver getInst] getName] 1
    dict set clock_nets [$net getName] $net
  }
}
if {$typed_clock_nets == 0} {
  fail "no net has sig type CLOCK, so no clock tree is built and the clock network's power cannot be given"
}
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set walked [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $walked [$net getName]]} continue
  dict set walked [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![in_clock_tree [$driver getInst]]} continue
  set inst [$driver getInst]
  dict set clock_network [$inst getName] 1
  dict set clock_nets [$net getName] $net
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  foreach iterm $inputs {
    if {[llength $inputs] == 1 || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pending [$iterm getNet]
    }
  }
}

# Add the tree builder's dummy loads, inverters on a clock net whose output is left open
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} continue
    set open 1
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict set clock_network [$load getName] 1
    }
  }
}

# Count the clock nets and clock pins of the network outside the beam stages, whose own clock buffers stay with them
set clock_loads [dict create net 0 flop 0 gate 0 sram 0 tree 0 other 0]
dict for {name net} $clock_nets {
  if {[dict exists $beam [[[$net getFirstOutput] getInst] getName]]} continue
  dict incr clock_loads net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[dict exists $clock_network [$load getName]]} {
      dict incr clock_loads [expr {[$master findMTerm GCLK] ne "NULL" ? "gate" : "tree"}]
    } elseif {[$master isBlock]} {
      dict incr clock_loads sram
    } elseif {[$master isSequential]} {
      dict incr clock_loads flop
    } else {
      dict incr clock_loads other
      puts "power: clock network: [$load getName] ([$master getName]) loads [$net getName] but is not counted in it"
    }
  }
}

# Sort the cells by part of the block, class and threshold flavour
# Fill, decap and tap cells have no Liberty model and no signal pins, so they carry no power here.
set modelled [dict create]
set cell_kinds {}
set clock_cells [dict create]
set beam_clock_cells [dict create]
set class_counts [dict create flop 0 clock 0 hold 0 logic 0]
set flavour_counts [dict create]
set macro_counts [dict create]
set unmodelled 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $modelled $master_name]} {
    dict set modelled $master_name [expr {[llength [get_lib_cells -quiet */$master_name]] > 0}]
  }
  if {![dict get $modelled $master_name]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        fail "$master_name has signal pins but no Liberty model"
      }
    }
    incr unmodelled
    continue
  }
  if {[dict exists $beam [$inst getName]]} {
    lappend cell_kinds $cell beam - -
    if {[dict exists $clock_network [$inst getName]]} {
      dict set beam_clock_cells $cell 1
    }
    continue
  }
  if {[$master isBlock]} {
    lappend cell_kinds $cell sram $master_name -
    dict incr macro_counts $master_name
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master_name -> tag]} {
    fail "the threshold flavour of $master_name is not known"
  }
  set flavour [dict get {SL SLVT L LVT R RVT SRAM SRAM} $tag]
  set clock_input 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_input 1
    }
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    set class clock
  } elseif {[$master isSequential]} {
    set class flop
  } elseif {$clock_input} {
    set class clock
  } elseif {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $master_name]} {
    set class hold
  } else {
    set class logic
  }
  lappend cell_kinds $cell cells $class $flavour
  if {[dict exists $clock_network [$inst getName]]} {
    dict set clock_cells $cell [regsub {x.*} $master_name {}]
  }
  dict incr class_counts $class
  dict incr flavour_counts $flavour
}
foreach macro $macro_masters {
  if {![dict exists $macro_counts $macro]} {
    fail "no $macro macro was found"
  }
}
puts "power: cells by class: [join [lmap {class count} $class_counts {list $class $count}] {, }]; by flavour: [join [lmap {flavour count} $flavour_counts {list $flavour $count}] {, }]"
puts "power: macros: [join [lmap {macro count} $macro_counts {list $macro $count}] {, }]; $unmodelled fill, decap and tap cells without a Liberty model"
set clock_types [dict create]
dict for {cell type} $clock_cells {
  dict incr clock_types $type
}
if {[dict size $clock_cells] == 0} {
  fail "no standard cell outside the beam stages drives a clock net"
}
set clock_description [format "%d cells (%s) on %d clock nets, which load %d flop, %d clock-gate and %d SRAM clock pins" \
  [dict size $clock_cells] [join [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $clock_types] {string cat $type " " $count}] {, }] \
  [dict get $clock_loads net] [dict get $clock_loads flop] [dict get $clock_loads gate] [dict get $clock_loads sram]]
puts "power: clock network: $clock_description; the database marks $typed_clock_nets nets as CLOCK, and [dict size $beam_clock_cells] more cells are the beam stages' own"

# Read the parasitics written beside a routed database, or else extract them, or estimate them from placement
# Each scene reads the file on its own, as in the final stage, where one annotation shared by two scenes gave wrong slacks.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $database].spef"}]
if {[info exists ::env(SPEF)] && ![file exists $spef]} {
  fail "$spef not found"
}
if {$signal_nets > 0 && $routed > 0.95 * $signal_nets} {
  set parasitics extracted
  if {[file exists $spef]} {
    if {[file mtime $spef] < [file mtime $database]} {
      fail "$spef is older than $database"
    }
    set parasitics_source $spef
  } else {
    set parasitics_source "extracted in this session"
    set spef $work/$design.spef
    puts "power: extracting the parasitics of $routed routed nets"
    if {[catch {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
    } message]} {
      fail "extraction failed: $message"
    }
  }
  puts "power: reading $spef"
  foreach scene {ss tt} {
    if {[catch {read_spef -corner $scene $spef} message]} {
      fail "cannot read $spef: $message"
    }
  }
} else {
  set parasitics estimated
  set parasitics_source "estimated from placement"
  set spef $work/$design.spef
  puts "power: WARNING $database is not routed ($routed of $signal_nets nets have wires)"
  puts "power: WARNING the parasitics are ESTIMATED from placement, so these figures cannot sign off"
  estimate_parasitics -placement -spef_file $spef
}
puts "power: parasitics $parasitics, $parasitics_source ([elapsed])"

# Write the netlist for simulation without the cells that have no signal pins
# Rename the nets that share a name with an instance, such as those of the scan-enable tree, because Verilator rejects the clash. Only net names change, and the activity is read by instance pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr clashes
  }
}

# Give the instances that synthesis named with a leading underscore a prefix, for this session only
# Verilator leaves names with a leading underscore out of its activity file. Tracing such names as well would take in the cell models' internal wires too, which made the generated model 60% larger.
set prefixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string index $name 0] eq "_"} {
    if {[$block findInst "cell$name"] ne "NULL" || ![$inst rename "cell$name"]} {
      fail "cannot rename $name for simulation"
    }
    incr prefixed
  }
}
write_verilog -remove_cells $physical $work/$design.v
puts "power: wrote $work/$design.v, with $clashes nets renamed where an instance has the same name and $prefixed instances prefixed"

# Turn the Liberty functions into cell models
set models $work/cells.v
if {[catch {
  exec yosys -q -l $work/yosys.log -p "read_liberty -ignore_miss_func [join [concat $cell_libs(ss) $swap_libs(ss)] { }]; write_verilog -noattr $models"
} message]} {
  fail "yosys could not write the cell models: $message"
}

# Model every clock-gate size that the bench lacks by its ICGx1 model
# The tree stage upsizes clock gates, and the kit's Liberty gives them no function that yosys can turn into a model.
set gate_models {}
set gate_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict set gate_masters [$master getName] $master
  }
}
if {![file exists tb/macros/ICGx1_ASAP7_75t_L.sv]} {
  fail "tb/macros holds no ICGx1_ASAP7_75t_L model"
}
file mkdir $work/gates
dict for {name master} $gate_masters {
  if {[file exists tb/macros/$name.sv]} continue
  set pins [lsort [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}}]]
  if {$pins ne {CLK ENA GCLK SE}} {
    fail "$name has pins $pins, not those of ICGx1_ASAP7_75t_L"
  }
  set model $work/gates/$name.sv
  set file [open $model w]
  puts $file "module $name (input logic CLK, input logic ENA, input logic SE, output logic GCLK);"
  puts $file "  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  puts $file "endmodule"
  close $file
  lappend gate_models $model
}
if {[llength $gate_models] > 0} {
  puts "power: [join [lmap model $gate_models {file rootname [file tail $model]}] {, }] modelled by ICGx1_ASAP7_75t_L"
}

# Build the gate-level bench, unless the same sources built it before
# The time precision is raised to 1 fs, so that the half period of 508.625 ps is kept exactly and the window is 28,800 clock periods of the constraints.
# Precompiled headers are turned off, because GCC ignores them behind the forced include of the print hook.
set object_dir $work/obj
set harness scripts/project/power
set sources [concat $harness/power_main.cpp tb/nith_sic_tb.sv $work/$design.v $models [lsort [glob tb/macros/*.sv]] $gate_models]
set command [list verilator --cc --exe --build --timing --trace-saif \
  --timescale 1ns/1ps --timescale-override 1ns/1fs \
  -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
  --top-module nith_sic_tb -j $threads \
  -CFLAGS "-DVL_PRINTF=power_print -include [file normalize $harness/power_print.h]" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 VK_PCH_I_FAST= VK_PCH_I_SLOW=" \
  --Mdir $object_dir -o power_sim {*}$sources]
set stamp "$command\n[exec sha256sum {*}$sources $harness/power_print.h]"
set stamp_file $object_dir/power_sim.stamp
set built ""
if {[file exists $stamp_file] && [file exists $object_dir/power_sim]} {
  set file [open $stamp_file]
  set built [read $file]
  close $file
}
if {$built eq $stamp} {
  puts "power: reusing the bench in $object_dir, built from the same sources"
} else {
  puts "power: building the gate-level bench with Verilator"
  file delete -force $object_dir
  if {[catch {exec {*}$command >& $work/verilator.log} message]} {
    puts [exec tail -20 $work/verilator.log]
    fail "Verilator failed, see $work/verilator.log"
  }
  set file [open $stamp_file w]
  puts -nonewline $file $stamp
  close $file
  puts "power: built in [elapsed]"
}

# Run the three loads at the constrained period, as many at once as the session has threads
set runs {full partial idle}
set period_ns 1.01725
set window_cycles [expr {8 * 3600}]
set time_limit_s 1800

# Copy a run's output to its log and show its progress lines
proc collect {run channel} {
  global logs finished events
  while {[gets $channel line] >= 0} {
    puts [dict get $logs $run] $line
    if {[regexp {^(power_sim:|BENCH )} $line]} {
      puts "power: $run: $line"
    }
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message]} {
      set status 1
      puts "power: $run: $message"
    }
    close [dict get $logs $run]
    dict set finished $run $status
    incr events
  }
}

# Start a run in the background
proc start_run {run} {
  global work period_ns object_dir logs channels
  file delete $work/$run.saif
  dict set logs $run [open $work/$run.log w]
  set arguments [list +test=$run +period_ns=$period_ns +saif=$work/$run.saif]
  set channel [open "|[list $object_dir/power_sim {*}$arguments] 2>@1" r]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list collect $run $channel]
  dict set channels $run $channel
  puts "power: $run: simulating, log in $work/$run.log"
}

# Start the runs and wait for all three or the time limit
set logs [dict create]
set channels [dict create]
set finished [dict create]
set events 0
set waiting $runs
set timed_out 0
after [expr {$time_limit_s * 1000}] {
  set timed_out 1
  incr events
}
while {[dict size $finished] < [llength $runs] && !$timed_out} {
  while {[llength $waiting] > 0 && [dict size $channels] - [dict size $finished] < max(1, $threads)} {
    start_run [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
  }
  vwait events
}
if {$timed_out} {
  foreach run $runs {
    if {[dict exists $channels $run] && ![dict exists $finished $run]} {
      catch {exec kill {*}[pid [dict get $channels $run]]}
    }
  }
  fail "the simulations ran past $time_limit_s s"
}
puts "power: simulated in [elapsed]"

# Accept a run only with the bench's pass and one whole window
foreach run $runs {
  set file [open $work/$run.log]
  set log [read $file]
  close $file
  if {[dict get $finished $run] != 0 || ![regexp -line {^BENCH PASS$} $log]} {
    fail "the $run run did not pass its bench, see $work/$run.log"
  }
  if {![regexp -line "^run $run, clk period (\\S+) ns" $log -> period] || abs($period - $period_ns) > 1e-6} {
    fail "$work/$run.log is not a $run run at $period_ns ns"
  }
  if {![regexp {FIGURE power_start_ns (\d+).*FIGURE power_end_ns (\d+)} $log -> first last]} {
    fail "the $run run printed no power window"
  }
  if {![regexp {activity capture closed at \S+ ns, (\S+) ns captured} $log -> captured]} {
    fail "the $run run captured no activity"
  }
  set expected [expr {$window_cycles * $period_ns}]
  if {abs($captured - $expected) > 0.001} {
    fail "the $run run captured $captured ns, not the $expected ns of $window_cycles cycles"
  }
  puts [format "power: %s: window %d to %d ns, %d cycles" $run $first $last $window_cycles]
}

# Annotate each run's activity and take the power of every cell at both corners
set scenes {ss tt}
set annotated_limit 95.0
set figures [dict create]
set sum_names [lsort -unique [concat {cells beam sram clock_network beam_clock} \
  [lmap class [dict keys $class_counts] {string cat cells/ $class}] \
  [lmap macro [dict keys $macro_counts] {string cat sram/ $macro}] \
  [lmap flavour [dict keys $flavour_counts] {string cat flavour/ $flavour}]]]
foreach run $runs {
  utl::teeStringBegin
  set status [catch {
    read_saif -scope nith_sic_tb/dut $work/$run.saif
    report_activity_annotation
  } message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "cannot read $work/$run.saif: $message"
  }
  if {![regexp -line {^saif\s+(\d+)} $log -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $log -> unannotated]} {
    fail "no activity from $work/$run.saif was annotated"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "power: %s: activity on %d of %d pins (%.1f%%)" $run $annotated [expr {$annotated + $unannotated}] $share]
  if {$share < $annotated_limit} {
    fail [format "only %.1f%% of the pins have activity from %s, against at least %.0f%%" $share $work/$run.saif $annotated_limit]
  }
  foreach scene $scenes {
    set scene_object [sta::find_scene $scene]
    set result [sta::design_power $scene_object]
    if {[llength $result] != 24} {
      fail "the power of the $run run at $scene could not be read"
    }

    # Add up the cells by part, class, flavour and macro type
    foreach name $sum_names {
      set internal($name) 0.0
      set switching($name) 0.0
      set leakage($name) 0.0
    }
    foreach {cell part key flavour} $cell_kinds {
      lassign [sta::instance_power $cell $scene_object] cell_internal cell_switching cell_leakage
      set names [list $part]
      if {$part ne "beam"} {
        lappend names $part/$key
      }
      if {$part eq "cells"} {
        lappend names flavour/$flavour
      }
      if {[dict exists $clock_cells $cell]} {
        lappend names clock_network
      } elseif {[dict exists $beam_clock_cells $cell]} {
        lappend names beam_clock
      }
      foreach name $names {
        set internal($name) [expr {$internal($name) + $cell_internal}]
        set switching($name) [expr {$switching($name) + $cell_switching}]
        set leakage($name) [expr {$leakage($name) + $cell_leakage}]
      }
    }

    # Hold the sum of the cells to the design's own figure
    set design_total [expr {[lindex $result 0] + [lindex $result 1] + [lindex $result 2]}]
    set cell_total 0.0
    foreach part {cells beam sram} {
      set cell_total [expr {$cell_total + $internal($part) + $switching($part) + $leakage($part)}]
    }
    if {!($design_total > 0.0) || abs($cell_total - $design_total) > 1e-3 * $design_total} {
      fail [format "the cells of the %s run at %s add up to %.4f mW, not the design's %.4f mW" $run $scene [expr {1e3 * $cell_total}] [expr {1e3 * $design_total}]]
    }
    foreach name $sum_names {
      set internal_mw [expr {1e3 * $internal($name)}]
      set switching_mw [expr {1e3 * $switching($name)}]
      set leakage_mw [expr {1e3 * $leakage($name)}]
      dict set figures $run $scene $name [dict create internal $internal_mw switching $switching_mw \
        dynamic [expr {$internal_mw + $switching_mw}] leakage $leakage_mw total [expr {$internal_mw + $switching_mw + $leakage_mw}]]
    }
    dict set timer_clock $run $scene [expr {1e3 * [lindex $result 15]}]
    puts "power: $run: $scene done ([elapsed])"
  }
}

# Give one figure in mW
proc figure {run scene name part} {
  global figures
  return [dict get $figures $run $scene $name $part]
}

# Stop where the clock network's figure cannot stand beside the standard cells' own
foreach run $runs {
  foreach scene $scenes {
    set clock_total [figure $run $scene clock_network total]
    if {!($clock_total > 0.0 && $clock_total < [figure $run $scene cells total])} {
      fail [format "the clock network of the %s run at %s reads %.4f mW against %.4f mW for the standard cells" \
        $run $scene $clock_total [figure $run $scene cells total]]
    }
  }
}

# Judge the ratios at the slow corner and show them at the typical one
set limits {idle 15.0 partial 40.0}
set problems {}
foreach scene $scenes {
  set full [figure full $scene cells total]
  dict set ratios $scene full 100.0
  dict for {run limit} $limits {
    set ratio [expr {100.0 * [figure $run $scene cells total] / $full}]
    dict set ratios $scene $run $ratio
    if {$scene eq "ss" && $ratio > $limit} {
      lappend problems [format "%s is %.1f%% of full load at SS, above %.0f%%" $run $ratio $limit]
    }
  }
  if {!([figure idle $scene cells total] < [figure partial $scene cells total] && [figure partial $scene cells total] < $full)} {
    lappend problems "the power at $scene does not rise from idle to partial to full, so an activity file is from another run"
  }
}
if {$parasitics ne "extracted"} {
  lappend problems "the parasitics are estimated from placement, and only a routed database can pass"
}
set verdict [expr {[llength $problems] > 0 ? "FAIL" : "PASS"}]

# Print the standard-cell table, then the SRAMs and beam stages, then leakage by class and flavour
set report [open $work/power.rpt w]
proc show {line} {
  global report
  puts "power: $line"
  puts $report $line
}
set corner_names {ss SS tt TT}
set load_names {full Full partial Partial idle Idle}
set class_names {flop Flops clock {Clock tree} hold {Hold buffers} logic Logic}
show "Power in mW of $database, parasitics $parasitics_source, $window_cycles cycles at $period_ns ns per load"
show "Standard cells without the beam stages:"
show [format "%-8s %-6s %9s %9s %9s %9s %9s %7s %7s" load corner internal switching dynamic leakage total ratio limit]
foreach scene $scenes {
  foreach run $runs {
    set limit [expr {[dict exists $limits $run] ? [format "%.0f%%" [dict get $limits $run]] : "-"}]
    show [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%% %7s" $run $scene \
      [figure $run $scene cells internal] [figure $run $scene cells switching] [figure $run $scene cells dynamic] \
      [figure $run $scene cells leakage] [figure $run $scene cells total] [dict get $ratios $scene $run] $limit]
  }
}
show "Clock network within the standard cells: $clock_description."
show "Its internal and leakage power are those cells' own, and its switching power charges their output nets, wire and clock pins."
show [format "%-8s %-6s %9s %9s %9s %9s %9s %7s %9s %9s" load corner internal switching dynamic leakage total share +beam timer]
foreach scene $scenes {
  foreach run $runs {
    set clock_total [figure $run $scene clock_network total]
    show [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%% %9.3f %9.3f" $run $scene \
      [figure $run $scene clock_network internal] [figure $run $scene clock_network switching] \
      [figure $run $scene clock_network dynamic] [figure $run $scene clock_network leakage] $clock_total \
      [expr {100.0 * $clock_total / [figure $run $scene cells total]}] \
      [expr {$clock_total + [figure $run $scene beam_clock total]}] [dict get $timer_clock $run $scene]]
  }
}
show "The +beam column adds the beam stages' own clock buffers, and the timer column is the timer's own clock group, for comparison."
show "SRAMs (estimates, typical-only Liberty models), beam stages and the whole block, total power:"
show [format "%-24s %6s %9s %9s %9s %9s %9s %9s" part count full/ss partial/ss idle/ss full/tt partial/tt idle/tt]
set other_rows [concat [lmap macro $macro_masters {list $macro [dict get $macro_counts $macro] sram/$macro}] \
  [list [list "SRAM total" [tcl::mathop::+ {*}[dict values $macro_counts]] sram] [list "Beam stages" [dict size $beam] beam] \
  [list "Standard cells" [tcl::mathop::+ {*}[dict values $class_counts]] cells] [list "Block total" [expr {[llength $cell_kinds] / 4}] block]]]
foreach run $runs {
  foreach scene $scenes {
    dict set figures $run $scene block total [expr {[figure $run $scene cells total] + [figure $run $scene sram total] + [figure $run $scene beam total]}]
  }
}
foreach row $other_rows {
  lassign $row label count name
  show [format "%-24s %6d %s" $label $count [join [lmap {scene run} {ss full ss partial ss idle tt full tt partial tt idle} {format %9.3f [figure $run $scene $name total]}] " "]]
}
foreach part {sram beam} label {"SRAM total" "Beam stages"} {
  foreach scene $scenes {
    show [format "%-12s %s: %s" $label $scene [join [lmap run $runs {format "%s dynamic %.3f leakage %.3f" $run [figure $run $scene $part dynamic] [figure $run $scene $part leakage]}] ", "]]
  }
}
show "Leakage by class and threshold flavour, beam stages excluded:"
show [format "%-16s %6s %s" class count [join [lmap {scene run} {ss full ss partial ss idle tt full tt partial tt idle} {format %9s $run/$scene}] " "]]
set leakage_rows [concat [lmap {class label} $class_names {list $label [dict get $class_counts $class] cells/$class}] \
  [lmap flavour [lsort [dict keys $flavour_counts]] {list $flavour [dict get $flavour_counts $flavour] flavour/$flavour}] \
  [list [list Total [tcl::mathop::+ {*}[dict values $class_counts]] cells]]]
foreach row $leakage_rows {
  lassign $row label count name
  show [format "%-16s %6d %s" $label $count [join [lmap {scene run} {ss full ss partial ss idle tt full tt partial tt idle} {format %9.3f [figure $run $scene $name leakage]}] " "]]
}
foreach scene $scenes {
  show [format "%s: idle/full %.1f%% (at most %.0f%%), partial/full %.1f%% (at most %.0f%%)" $scene \
    [dict get $ratios $scene idle] [dict get $limits idle] [dict get $ratios $scene partial] [dict get $limits partial]]
}
close $report
puts "power: wrote $work/power.rpt"

# Write a reStructuredText table of a title, a header row and rows
proc rst_table {channel title header rows} {
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach entry $row {
      puts $channel "   [expr {$first ? {*} : { }}] - $entry"
      set first 0
    }
  }
  puts $channel ""
}

# Write the tables for the documents
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "doc/power_table.rst"}]
set run_name [expr {[info exists ::env(RUN)] ? "$::env(RUN), " : ""}]
set file [open $table w]
puts $file ".. Generated by scripts/project/power/power.tcl (make project-power). Do not edit."
puts $file "   Source: ${run_name}$database, parasitics $parasitics_source."
puts $file ""
set rows {}
foreach scene $scenes {
  foreach run $runs {
    set limit [expr {[dict exists $limits $run] ? [format "at most %.0f%%" [dict get $limits $run]] : "reference"}]
    lappend rows [list [dict get $load_names $run] [dict get $corner_names $scene] \
      [format %.3f [figure $run $scene cells dynamic]] [format %.3f [figure $run $scene cells leakage]] \
      [format %.3f [figure $run $scene cells total]] [format %.1f%% [dict get $ratios $scene $run]] $limit]
  }
}
rst_table $file "Standard-cell power without the beam stages (mW)" {Load Corner Dynamic Leakage Total {Ratio to full} Limit} $rows
puts $file [format "Activity is that of the testbench's full, partial and idle runs over %d cycles at %s ns each. The ratios are judged at SS and shown at TT. Check result: %s." \
  $window_cycles $period_ns $verdict]
puts $file ""
set rows {}
foreach scene $scenes {
  foreach run $runs {
    set clock_total [figure $run $scene clock_network total]
    lappend rows [list [dict get $load_names $run] [dict get $corner_names $scene] \
      [format %.3f [figure $run $scene clock_network dynamic]] [format %.3f [figure $run $scene clock_network leakage]] \
      [format %.3f $clock_total] [format %.1f%% [expr {100.0 * $clock_total / [figure $run $scene cells total]}]]]
  }
}
rst_table $file "Clock network power within the standard-cell figures above (mW)" {Load Corner Dynamic Leakage Total {Share of standard cells}} $rows
puts $file "The clock network is the $clock_description. Its internal and leakage power are those cells' own, and its switching power charges their output nets, wire and clock pins. The internal power of the flops and SRAMs at their clock pins stays with them, and the beam stages' own clock buffers stay with the beam stages."
puts $file ""
set rows {}
foreach row $other_rows {
  lassign $row label count name
  if {$name ni {beam cells}} {
    set label "$label (estimate)"
  }
  lappend rows [concat [list $label $count] [lmap {scene run} {ss full ss partial ss idle tt full tt partial tt idle} {format %.3f [figure $run $scene $name total]}]]
}
rst_table $file "SRAM, beam-stage and block power (mW)" {Part Count {Full SS} {Partial SS} {Idle SS} {Full TT} {Partial TT} {Idle TT}} $rows
puts $file "The SRAM figures, and so the block totals, are estimates, because the macros' Liberty models are typical-only and serve both corners."
puts $file ""
set rows {}
foreach row $leakage_rows {
  lassign $row label count name
  lappend rows [list $label $count [format %.3f [figure idle ss $name leakage]] [format %.3f [figure idle tt $name leakage]]]
}
rst_table $file "Idle leakage of the standard cells without the beam stages (mW)" {{Class or flavour} Cells SS TT} $rows
puts $file "Fill, decap and tap cells have no Liberty model and are not counted."
close $file
puts "power: wrote $table, took [elapsed]"

# Fail on any ratio above its limit or any figure that cannot stand
foreach problem $problems {
  puts "power: $problem"
}
puts "power: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
