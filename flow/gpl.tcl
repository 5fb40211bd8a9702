# Global placement

source flow/open.tcl
open_stage scan
read_constraints func
check_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Keep the resizer off the weak and unscannable cells
set_dont_use [get_lib_cells $resizer_dont_use]

# Place the cells, the beam stages inside their fences
set options {}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement -density $place_density {*}$options

save_stage gpl
