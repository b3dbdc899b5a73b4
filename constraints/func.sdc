# ------------------------------------------------------------------------------
# func.sdc  functional mode constraints of the resequencer
# ------------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: the clock muxes pass core_clk and pclk, and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every clock gate follows its enable, and the chains hold.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_clk is held low, since the clock muxes pass the
# functional clocks.
set_case_analysis 0 [get_ports scan_clk]

# ==============================================================================
# core_clk
# ==============================================================================

set core_period 800
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ==============================================================================
# pclk
# ==============================================================================

set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]

# ==============================================================================
# All clocks
# ==============================================================================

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
set core_edge [at_mean_arrival core_clk]
set apb_edge  [at_mean_arrival pclk]

# ==============================================================================
# Fabric planes (west, core_clk)
# ==============================================================================

set fabric_inputs  [get_ports {fab*_valid fab*_head fab*_data*}]
set fabric_outputs [get_ports {fab*_credit}]
set_input_delay  {*}$core_edge -max 400 $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max 400 $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs

# ==============================================================================
# Egress stream (east, core_clk)
# ==============================================================================

set egress_inputs  [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_sop eg_eop eg_data* eg_len* eg_ctx*}]
set_input_delay  {*}$core_edge -max 445 $egress_inputs
set_input_delay  {*}$core_edge -min 0   $egress_inputs
set_output_delay {*}$core_edge -max 355 $egress_outputs
set_output_delay {*}$core_edge -min 0   $egress_outputs

# ==============================================================================
# APB (south, pclk)
# ==============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ==============================================================================
# Scan ports (north, core_clk)
# ==============================================================================

set scan_budget [expr {0.3 * $core_period}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0            [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0            [get_ports scan_out*]

# ==============================================================================
# Resets
# ==============================================================================

set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock pclk     0 [get_ports presetn]

# core_rst_n is asserted asynchronously into its reset synchronizer, so only
# a bound applies to it.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# presetn is asserted asynchronously into its reset synchronizer, so only a
# bound applies to it.
set_max_delay 700 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ==============================================================================
# Crossings from pclk to core_clk
# ==============================================================================

# Configuration request into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_regfile.cfg_req*] -to [get_pins u_csr.u_cfg_req_sync.meta*/D]
set_false_path -hold -from [get_cells u_regfile.cfg_req*] -to [get_pins u_csr.u_cfg_req_sync.meta*/D]

# Counter read request into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_regfile.count_req*] -to [get_pins u_csr.u_count_req_sync.meta*/D]
set_false_path -hold -from [get_cells u_regfile.count_req*] -to [get_pins u_csr.u_count_req_sync.meta*/D]

# Configuration bus: held from the request until its acknowledge returns, and
# taken only under the synchronized request
set config_bus  [get_cells {u_regfile.cfg_timeout* u_regfile.cfg_uc_weight* u_regfile.cfg_mc_weight*}]
set config_copy [get_cells -regexp {u_csr\.(timeout|uc_weight|mc_weight)\\?\[.*}]
set_max_delay 700 -ignore_clock_latency -from $config_bus -to $config_copy
set_false_path -hold -from $config_bus -to $config_copy

# Counter select: held with the counter read request, and read only under the
# synchronized request
set count_select [get_cells u_regfile.count_select*]
set count_copy   [get_cells -regexp {u_csr\.count_value\\?\[.*}]
set_max_delay 700 -ignore_clock_latency -from $count_select -to $count_copy
set_false_path -hold -from $count_select -to $count_copy

# ==============================================================================
# Crossings from core_clk to pclk
# ==============================================================================

# Configuration acknowledge into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_csr.cfg_ack*] -to [get_pins u_regfile.u_cfg_ack_sync.meta*/D]
set_false_path -hold -from [get_cells u_csr.cfg_ack*] -to [get_pins u_regfile.u_cfg_ack_sync.meta*/D]

# Configuration held flag into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_csr.cfg_valid*] -to [get_pins u_regfile.u_cfg_valid_sync.meta*/D]
set_false_path -hold -from [get_cells u_csr.cfg_valid*] -to [get_pins u_regfile.u_cfg_valid_sync.meta*/D]

# Core ready into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_csr.core_ready*] -to [get_pins u_regfile.u_ready_sync.meta*/D]
set_false_path -hold -from [get_cells u_csr.core_ready*] -to [get_pins u_regfile.u_ready_sync.meta*/D]

# Counter acknowledge into its two-flop synchronizer
set_max_delay 700 -ignore_clock_latency -from [get_cells u_csr.count_ack*] -to [get_pins u_regfile.u_count_ack_sync.meta*/D]
set_false_path -hold -from [get_cells u_csr.count_ack*] -to [get_pins u_regfile.u_count_ack_sync.meta*/D]

# Counter value: held from the copy until the request drops, and read only
# under the synchronized acknowledge
set count_read [get_cells -regexp {u_regfile\.apb_prdata\\?\[.*}]
set_max_delay 700 -ignore_clock_latency -from $count_copy -to $count_read
set_false_path -hold -from $count_copy -to $count_read

# ==============================================================================
# Scan joints
# ==============================================================================

# The chain that holds the APB flops passes into and out of the APB domain
# through one buffer at each joint. Data moves along a chain only in shift
# mode, so each joint is bounded here as a crossing.
set scan_joints [get_pins -quiet scan_joint*/A]
if {[llength $scan_joints]} {
    set_max_delay 700 -ignore_clock_latency -through $scan_joints
    set_false_path -hold -through $scan_joints
}
