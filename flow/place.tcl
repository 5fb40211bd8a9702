# Placement repair, legalization and timing

source flow/open.tcl
open_stage stitch
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $resizer_dont_use]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]

# Split a net into buffered groups of nearby loads, level by level up to its driver
proc split_net {net master fanout level} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [$iterm getAvgXY] [list $iterm]]
    }
  }
  if {[llength $loads] <= $fanout} {
    return
  }
  set columns [expr {int(ceil(sqrt([llength $loads] / double($fanout))))}]
  set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
  set loads [lsort -integer -index 1 $loads]
  set group 0
  for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set members [lrange $column $first [expr {$first + $fanout - 1}]]
      set name "[$net getName]_${level}_$group"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set branch [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach member $members {
        lassign $member ok mx my iterm
        $iterm disconnect
        $iterm connect $branch
        incr x $mx
        incr y $my
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      incr group
    }
  }
  split_net $net $master $fanout [expr {$level + 1}]
}

# Build the scan enable tree, which is too wide for repair_design to buffer in reasonable time
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "flow: scan enable drives [llength [$scan_enable getITerms]] pins"
split_net $scan_enable [[ord::get_db] findMaster $scan_enable_buffer] $scan_enable_fanout 1

# Buffer scan_en at its port by hand, because case analysis hides it from buffer_ports
insert_buffer -buffer_cell [lindex $port_buffer 0] -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Give each tie load its own tie cell
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]

# Repair slew, capacitance and fanout,
# with scan_en free: under the func mode's case analysis repair_design passes over the constant scan enable tree, and
# its die-wide second level reached 0.996 ns of slew at SS in run 12's sign-off; on run 12's global-route database
# with placement parasitics it left 28 of 31 slew misses with the case analysis and none without (run 14)
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup at the slow corner by sizing and buffering
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the supplies of the new cells
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at SS with placement parasitics
estimate_parasitics -placement
check_constraints
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

save_stage place
