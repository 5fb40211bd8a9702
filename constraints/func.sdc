# Nith-SIC functional mode

# Core clock, 983.04 MHz
create_clock -name clk -period 1017.25 [get_ports clk]

# APB clock, 100 MHz, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold scan_en low, because every scan flop takes its functional input in this mode
set_case_analysis 0 [get_ports scan_en]

# Clocking, drivers, derates, resets and crossings
source constraints/common.sdc

# Functional interfaces
source constraints/ports.sdc

# Scan ports
# Nothing outside samples them in this mode, so they carry a token budget of 100 ps that only keeps their paths timed
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 100 $core_chains_in
set_input_delay {*}$core_clock -min 0 $core_chains_in
set_output_delay {*}$core_clock -max 100 $core_chains_out
set_output_delay {*}$core_clock -min 0 $core_chains_out
set_input_delay {*}$apb_clock -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]
