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
