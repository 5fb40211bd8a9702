# Nith-SIC functional port budgets

# Input stream, north edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 400 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Output stream, south edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 460 $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out
set_input_delay {*}$core_clock -max 460 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# Beamspace bus, west in and east out
set_input_delay {*}$core_clock -max 510 [get_ports {beam_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {beam_in[*]}]
set_output_delay {*}$core_clock -max 510 [get_ports {beam_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {beam_out[*]}]

# APB and interrupt on pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 5000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 5000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out
