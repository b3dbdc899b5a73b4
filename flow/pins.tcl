# ------------------------------------------------------------------------------
# pins.tcl  port sides following the data flow
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# East pins stay between the payload rows, next to the gearbox, and south and
# north pins stay west of the payload banks.
set east_range  [format "%.2f-%.2f" [expr {$band_y0 + 2}] [expr {$band_y1 - 2}]]
set north_range [format "%.2f-%.2f" [expr {$core_x0 + 2}] [expr {$payload_x0 - 2}]]

set_io_pin_constraint -pin_names [get_ports fab*]     -region left:*
set_io_pin_constraint -pin_names [get_ports eg_*]     -region right:$east_range
set_io_pin_constraint -pin_names [get_ports {apb_* core_clk pclk scan_clk core_rst_n presetn scan_mode scan_en}] \
    -region bottom:$north_range
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region top:$north_range

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 2
