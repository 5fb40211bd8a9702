# Detailed routing

source flow/open.tcl
source flow/fill.tcl
open_stage grt
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir

# ASAP7's technology LEF has no antenna rules, so no diode goes in ahead of routing (run 08 found none).
# Fill and decap cells go in after routing (flow/fill.tcl), since they carry only M1 rails and obstructions. Placed
# ahead of routing in run 08, they were instances for the router to hold, and its first pass took 2 hours at 41 GB.

# Route, in at most ROUTE_ITERATIONS passes (64 when unset, the router's own default)
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
puts "flow: detailed routing in at most $iterations passes"
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $iterations -verbose 1

# Repair antennas on the routed wires, and reroute if any diode went in
if {[repair_antennas]} {
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

# Fill the rows, now that the signal wires are in
fill_rows

# Stop if a net is left unrouted
if {![design_is_routed]} {
  error "some nets are not routed"
}
puts "flow: every net is routed"

save_stage route
