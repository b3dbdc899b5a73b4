# ------------------------------------------------------------------------------
# port_top_func.sdc  functional mode of the port test top
# ------------------------------------------------------------------------------
# Times in ps.

# Functional mode: the block's clock muxes pass core_clk and pclk.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# ==============================================================================
# Clocks
# ==============================================================================

# The scan port registers run on core_clk in this mode, from a pin of their own.
create_clock -name core_clk -period 800 [get_ports {core_clk scan_side_clk}]
create_clock -name pclk -period 10000 [get_ports pclk]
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
