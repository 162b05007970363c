# cgra_array, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins: both clock muxes pass clk, and every scan flip-flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads. The array's timing views are written without the
# driving cell (tile_views set, as for the tile), because write_timing_model
# would count it into every arc and the chip times its own drivers.
if {![info exists ::tile_views] || !$::tile_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_load 6 [get_ports m_axis_*]

# Slew limit on every pin. The tile's views carry none on their inputs, and
# with only the kit's limit a configuration broadcast reached a tile pin at
# 1.71 ns (flat timing of the first routed array).
set_max_transition 320 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, from the line buffers
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 450 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream, to the DMA writer
set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -max 500 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset. The pin feeds rst_strip at the middle of the strip and the handshake
# registers at both of its ends, about 125 um away. That side needs about
# 250 ps at SS (two buffers, setup, uncertainty and derate), and we keep as
# much again for repair, which leaves 500 ps outside, as for the output stream.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan pins carry the shift budgets of the shift mode. They are given a delay
# here only so that no port goes unconstrained.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# With scan_en at 0 no flip-flop captures its SI, so nothing that starts at a
# scan input is ever sampled in this mode.
set_false_path -from [get_ports {scan_in[*]}]
# Each scan output is the last stage of a chain, and the test controller
# samples it only in shift. Shift mode times it against scan_clk.
set_false_path -to [get_ports {scan_out[*]}]
