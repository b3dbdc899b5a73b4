# ------------------------------------------------------------------------------
# port_top_capture.sdc  scan capture mode of the port test top
# ------------------------------------------------------------------------------
# Times in ps.

# Capture mode: the block's clock muxes pass scan_clk, and its scan flops
# take D.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The test top's port registers take scan_clk through core_clk and pclk, so
# the block's own pins on those nets are held low. Its clock muxes would
# otherwise pass them as a second route of scan_clk. The pins are found by
# net, because the flat block has a port buffer there and the model a pin.
foreach net {core_side apb_side} {
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[string match u_rseq/* [get_full_name $pin]]} {
            set_case_analysis 0 $pin
        }
    }
}

# The test top leaves the resets undriven. They are held inactive, as during
# a capture pulse, because a reset of unknown timing beside the data slows
# the flat block's reset gates, which the model does not show.
foreach reset {core_rst_n presetn} {
    set pins [get_pins -quiet u_rseq/$reset]
    if {![llength $pins]} {
        set pins [get_pins -of_objects [get_nets u_rseq/$reset] -filter "direction == input"]
    }
    set_case_analysis 1 $pins
}

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name scan_clk -period 10000 [get_ports {scan_clk scan_side_clk core_clk pclk}]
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
