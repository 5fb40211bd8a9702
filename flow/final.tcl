# Final database, netlist, parasitics and reports

source flow/open.tcl
source flow/flavors.tcl

# Add the swapped flavours and the fast corner for hold, ahead of the scenes
foreach lib [concat $swap_libs(ss) $cell_libs(ff) $swap_libs(ff)] {
  read_liberty $lib
}
define_scene ss -mode default -liberty [concat $cell_libs(ss) $swap_libs(ss) $macro_libs]
define_scene ff -mode default -liberty [concat $cell_libs(ff) $swap_libs(ff) $macro_libs]

open_stage hold
check_cell_models
set ::clock_tree_built 1
read_constraints func
set final_dir $build_dir/final
set report_dir $build_dir/reports
file mkdir $final_dir $report_dir

# Check the supplies of every cell
global_connect
check_supplies

# Write the layout views before extraction, which drops the router's patches
write_def $final_dir/$design.def
save_stage final

# Write the netlist without fill, decap and tap cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final_dir/$design.v

# Extract parasitics with the platform's rules
# (with the kit's layer RC, as flow/extract.tcl explains)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
# Annotate each scene from the written parasitics: with two scenes, the extraction's own annotation gave a setup
# slack of +105.6 ps and a hold slack of -127.5 ps at SS on run 11's database, where a session that read the SPEF
# for each scene gave -63.0 ps and +22.3 ps, as a session with the slow corner alone did
foreach scene {ss ff} {
  read_spef -corner $scene $final_dir/$design.spef
}

# Report timing at both corners
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/final_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
  puts "flow: worst slack by path group at $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_design_area
