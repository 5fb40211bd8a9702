# Nith-SIC constraints shared by both modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, because their Liberty has only a typical view
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Reference arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Asynchronous resets
# rst_n and presetn reach only the first flop of their own reset synchronizer. They start at their clock's edge so that the bound has a start point, and have no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Synchronizer inputs between clk and pclk
# Every first stage of a two-flop synchronizer samples the other clock's domain, so its input is bounded to about one clk period and has no hold check
set sync_flops [get_cells -regexp {^.*\.meta(\\?\[[0-9]+\\?\])?(\$[^.]*)?$}]
set sync_inputs [lmap flop $sync_flops {get_pins [get_full_name $flop]/D}]
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Counter snapshot from clk to pclk
# The handshake holds the snapshot for at least two pclk periods before the copy takes it, so the path is bounded like a synchronizer input
set snapshot [get_cells -regexp {^.*\.snapshot(\\?\[[0-9]+\\?\])?(\$[^.]*)?$}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to [get_clocks pclk]
set_false_path -hold -from $snapshot -to [get_clocks pclk]
