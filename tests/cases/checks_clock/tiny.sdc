# ------------------------------------------------------------------------------
# tiny.sdc         One clock and two ports for the tiny layout
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 889 [get_ports core_clk]
set_input_delay  -clock core_clk 400 [get_ports d_in]
set_output_delay -clock core_clk 400 [get_ports q_out]
