# clocks
# Both clocks come from the tester at the shift rate with aligned edges, so
# paths between them stay timed as single-cycle paths.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# Holds the shift enable high, which selects SI on every scan flop and opens
# every clock gate. OpenSTA passes no edge through a gate whose SE is held at
# 1, so the flow's own timer leaves gated registers untimed in this mode.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so their arcs get twice the
# standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# tester budget
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival axil_clk]

set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control_clock -max 2000 $control_in
set_input_delay {*}$control_clock -min 0 $control_in
set_output_delay {*}$control_clock -max 2000 $control_out
set_output_delay {*}$control_clock -min 0 $control_out

set core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in[*]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid scan_out[*]}]
set_input_delay {*}$core_clock -max 2000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 2000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out
