# cgra_array, scan shift mode (times in ps, loads in fF)

# Shift clock from the test controller. The fall group's clock mux inverts it,
# so the tiles u_tile_r0c1, u_tile_r1c0, u_tile_r1c2 and u_tile_r2c1 shift on
# its falling edge without a clock of their own.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode pins: both clock muxes pass scan_clk, and every scan flip-flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports m_axis_*]

# Slew limit on every pin. The tile's views carry none on their inputs, and
# with only the kit's limit a configuration broadcast reached a tile pin at
# 1.71 ns (flat timing of the first routed array).
set_max_transition 320 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains. Chain 4t+c is chain c of tile t, and the top's own chains
# follow the tiles' 32. The fall group's tiles (1, 3, 5 and 7) shift on the
# falling edge, so the test controller drives and samples their pins on it.
set rise_in {}
set rise_out {}
set fall_in {}
set fall_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^(scan_in|scan_out)\[(\d+)\]$} [get_name $port] -> way chain
    set group [expr {$chain < 32 && ($chain / 4) % 2 == 1 ? "fall" : "rise"}]
    lappend ${group}_[string range $way 5 end] $port
}

set_input_delay {*}$outside -max 2500 $rise_in
set_input_delay {*}$outside -min 0 $rise_in
set_output_delay {*}$outside -max 2500 $rise_out
set_output_delay {*}$outside -min 0 $rise_out
set_input_delay {*}$outside -clock_fall -max 2500 $fall_in
set_input_delay {*}$outside -clock_fall -min 0 $fall_in
set_output_delay {*}$outside -clock_fall -max 2500 $fall_out
set_output_delay {*}$outside -clock_fall -min 0 $fall_out

# Functional ports. Their neighbours hold them while the core clock is
# stopped, but every D input and port output is still a timed endpoint here.
# We keep the functional budgets in ps, because the outside delays do not
# scale with our period, and they leave over 4 ns to spare at 5 ns.
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 450 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

set stream_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -max 500 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
