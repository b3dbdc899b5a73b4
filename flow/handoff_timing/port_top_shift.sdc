# ------------------------------------------------------------------------------
# port_top_shift.sdc  scan shift mode of the port test top
# ------------------------------------------------------------------------------
# Times in ps.

# Shift mode: the block's clock muxes pass scan_clk, and the chains shift.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Shift mode: the functional clocks are held low.
set_case_analysis 0 [get_ports {core_clk pclk}]

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports {scan_clk scan_side_clk}]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
