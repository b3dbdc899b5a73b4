# ------------------------------------------------------------------------------
# capture.sdc  scan capture mode constraints of the resequencer
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==============================================================================
# Mode
# ==============================================================================

# Capture mode: both clock muxes pass scan_clk, and the reset synchronizers
# are bypassed, so core_rst_n and presetn reach the registers directly.
set_case_analysis 1 [get_ports scan_mode]

# Capture mode: every clock gate follows its functional enable, and every scan
# flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Capture mode: the functional clocks are held low, since the muxes pass
# scan_clk.
set_case_analysis 0 [get_ports {core_clk pclk}]

# ==============================================================================
# scan_clk
# ==============================================================================

set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ==============================================================================
# Port drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# ==============================================================================
# All ports on scan_clk
# ==============================================================================

# The tester drives the resets with the other inputs, so with the synchronizers
# bypassed they are plain data inputs and keep their hold checks.
set port_budget [expr {0.3 * $scan_period}]
set data_inputs [get_ports {scan_in* fab*_valid fab*_head fab*_data* eg_ready apb_psel apb_penable apb_pwrite
                            apb_paddr* apb_pwdata* core_rst_n presetn}]
set_input_delay  {*}$scan_edge -max $port_budget $data_inputs
set_input_delay  {*}$scan_edge -min 0            $data_inputs
set_output_delay {*}$scan_edge -max $port_budget [all_outputs]
set_output_delay {*}$scan_edge -min 0            [all_outputs]
