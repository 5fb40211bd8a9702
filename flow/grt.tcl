# Global routing

source flow/open.tcl

# Add the fast corner for hold
foreach lib $cell_libs(ff) {
  read_liberty $lib
}
define_scene ss -mode default -liberty [concat $cell_libs(ss) $macro_libs]
define_scene ff -mode default -liberty [concat $cell_libs(ff) $macro_libs]

open_stage cts
set ::clock_tree_built 1
read_constraints func

# Route the clock nets at the kit's own spacing
# The tree builder gives the nets at the top of each tree it builds (555 nets: below each clock gate, and the trunk)
# a rule of double spacing. After repair row 3 of run 17's route, those nets carried 2,991 of the 18,257 markers on
# 8,677 um of wire (0.34 a um, mostly spacing and shorts on M4), the other clock nets 3,286 on 46,197 um (0.07 a um),
# and nets of the same span without the rule 20 times fewer a um than those with it. The rule is taken off here, where
# routing starts, so that the tree stage's database and its figures stay as they were.
set trunk_nets {}
set branch_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend branch_nets $net
  }
  $net setNonDefaultRule NULL
}

# Keep the trunk on M6 and M7
# The global router gives one layer range to every clock net, so the branches are routed as signals here and made
# clock nets again before the stage saves. The trunk's rule of double spacing goes back on at the same point, for the
# detailed router: with it, the global router had not finished after 6 minutes on the tree trial of this plan and gave
# up the rule on some spokes (GRT-0273), where it took 47 s without.
foreach net $branch_nets {
  $net setSigType SIGNAL
}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
puts "flow: [llength $trunk_nets] trunk nets routed on [join $trunk_layers { and }], [llength $branch_nets] branch nets with the signals"

# Reserve routing room by layer
# Hold back a quarter of M2, where the cells' pins are reached, because the detailed router left 60% of its 104,589 markers there when global routing could fill the whole layer (run 08). Holding back 40% cost 50 ps of setup, since the displaced wires push the clock nets aside (run 09). M5 to M7 carry little and keep more for detailed routing.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M4 0.1
set_global_routing_layer_adjustment M5-M7 0.2

# Route
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Repair slew and capacitance with global route parasitics, then reroute what moved
# Placement parasitics read setup 60 ps better than global route did in run 06, so timing is repaired again here.
set_dont_use [get_lib_cells $resizer_dont_use]
# Split every signal net of more than 64 loads, in this and the later repairs of this stage
# Run 20's sign-off read 325.5 ps at FF, over the 320 ps limit, at 18 loads of a placement buffer on 92 loads, which
# global-route parasitics put at 238 ps behind a BUFx10; the ECO had raised it to a BUFx24, the strongest buffer, on
# the extraction. 42 nets had more than 64 loads in run 20's global-route and final databases.
set_max_fanout 64 [current_design]
# (scan_en free, as in flow/place.tcl)
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_design.rpt

# Repair setup, then hold, with global route parasitics, to margins that cover what the fitted layer RC leaves
# With the kit's RC, setup read 35 ps better at global routing than extracted (runs 11 and 12). With the RC fitted to
# run 14's extraction the mean error on the 40 worst endpoints is 11 ps, so setup is repaired to +15 ps. Hold stays
# at +20 ps, because it is repaired on placement parasitics, which read up to 22 ps optimistic per endpoint.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15
# Free the kit's hold buffers for hold repair, which the dont-use list bars along with every other xp cell
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Repair hold on placement parasitics inside an incremental global route, because with global-route parasitics every
# hold buffer reroutes its nets and checks the whole grid for overflow: at a margin of 20 ps (3,194 endpoints) the
# first pass had not ended after 30 minutes (run 14). Hold paths are mostly flop-to-flop scan links a few microns
# long, where the estimates agree. Setup is kept 60 ps clear on these estimates, because without that a hold buffer
# landed on a setup-critical endpoint (setup -44.3 ps at global routing, run 14; -16.7 ps with the margin).
global_route -start_incremental
estimate_parasitics -placement

# Keep the scan links within one clock leaf at the tree stage's hold margin for them
# Short flop-to-flop links read alike on every estimate, and after the tree stage 4,598 scan inputs lay between 15 and
# 20 ps of hold slack at FF, so the 20 ps margin cost about 5,900 hold buffers here (run 15: 6,872 after the tree,
# 12,755 after this stage). The nets into the scan inputs are held while hold is repaired. A link whose two flops hang
# on different clock leaf nets is not held: its hold rests on the skew between two branches of the tree, which moved
# by 16.5 ps from these estimates to extraction on the one hold miss of run 17's sign-off (lanes[3].sum_real[40] to
# beam.beam_out[180], 1.7 ps of wire, launch leaf under the lane's sum gate, capture leaf under the register tree).
# Nor is a link from a port (a chain's scan input), which shares no leaf: held, the link from scan_in[2] was left at
# -6.5 ps at FF on these estimates in a first run of this rule.

source flow/scan_links.tcl
lassign [same_leaf_scan_links] scan_links cross_links
foreach net $scan_links {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 20 -setup_margin 60
foreach net $scan_links {
  $net setDoNotTouch 0
}
puts "flow: [llength $scan_links] scan links within one clock leaf kept at the tree stage's hold margin ($scan_link_hold_margin ps), $cross_links between leaves or from a port repaired with the rest"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_timing.rpt

# Repair slew and capacitance once more, after setup and hold repair
# The 35 slew misses of run 17's sign-off (one BUFx10 net of 43 loads, 0.391 ns at SS) were on run 17's global-route
# database already, at 0.399 ns on these estimates: the first repair above had passed, and the repairs after it left
# the net so. (scan_en free, as above)
# Bar the hold buffers again, because this repair otherwise takes them as fanout and slew buffers: in run 22's first
# start it put an HB3xp67 on a split of lanes[0].operand_w_imag[13] and strung eight slew buffers behind it, and setup
# fell from -37.3 ps after the setup repair to -228.4 ps on lane 0's product registers.
estimate_parasitics -global_routing
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_final.rpt

# Repair the hold misses that are left, on global-route parasitics, to a margin of 5 ps
# Hold is repaired above on placement parasitics. In a first run of this stage the link from the port scan_in[2] to
# detect.loader.load_vector[176], with 20 ps of wire, read -6.5 ps at FF here afterwards, the one endpoint under
# 9.9 ps. With so few endpoints left, a repair on these parasitics reroutes little.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -setup_margin 60
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_hold.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report_dir/grt_electrical.rpt
set electrical_misses [regexp -all -line {VIOLATED} [read [set fh [open $report_dir/grt_electrical.rpt]]][close $fh]]
puts "flow: $electrical_misses pins over a slew, capacitance or fanout limit after global routing ($report_dir/grt_electrical.rpt)"
check_placement -verbose
global_connect
check_supplies

# Make the branches clock nets again and give the trunk its rule
foreach net $branch_nets {
  $net setSigType CLOCK
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Report timing at both corners with global route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -digits 1 > $report_dir/grt_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
  puts "flow: worst slack by path group at $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only -digits 1
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

save_stage grt
