# ------------------------------------------------------------------------------
# config.mk  flow settings of the resequencer, by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design
# ==============================================================================

export DESIGN          = rseq
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
# A functional ECO builds from a patched copy of the tree (RTL_ROOT).
export RTL_ROOT        =
export RTL_LIST        = $(RTL_ROOT)rtl/files.f
export SDC_FILE        = constraints/func.sdc
export SHIFT_SDC_FILE  = constraints/shift.sdc
export CAPTURE_SDC_FILE = constraints/capture.sdc
export MACRO_NAMES     = fakeram7_128x64 fakeram_256x128 fakeram7_256x32
export VT_LIST         = LVT RVT SLVT
export THREADS         = 8
# Build folder and sign-off configuration; a variant names its own
export BUILD_ROOT      = build
export SIGNOFF_NAME    = rseq

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_EFFORT           = medium
export SYNTH_MEMORY_MAX_BITS  = 8192
export SYNTH_RESETS           = core_rst_n presetn
export SYNTH_FIGURES          =
# Flops without a scan twin are barred, as are the kit's weak cells. FAx1 is
# barred because the router's vias onto its close M1 pins break V1.S.2.
export SYNTH_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* FAx1_ASAP7*
export SLVT_MAX_PCT           = 35
# Kept as written, so that case analysis cuts the scan bypass of the resets
export SYNTH_KEEP_INSTANCES   = *_reset_sync *_clock_mux

# ==============================================================================
# Floorplan
# ==============================================================================

export CORE_UTILIZATION   = 56
export CORE_ASPECT_RATIO  = 1.3
# Cell area grows from the synthesized netlist by scan, clock tree and repair.
export CELL_AREA_GROWTH   = 1.20
export CORE_SPACE         = 2.16
export PLACE_SITE         = asap7sc7p5t
export MACRO_HALO         = 1.08
export MACRO_STACK_GAP    = 0.288
export MIN_TAP_ROW        = 14
# Receiver strip at the west edge, and the channel between the lane columns
export LANE_WEST_STRIP    = 16.2
export LANE_CHANNEL       = 18.36
export PAYLOAD_CHANNEL    = 16.2
# Routing channel between the north payload row and the north edge
export PAYLOAD_NORTH_CHANNEL = 4.32
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PIN_LAYER_H        = M4
export PIN_LAYER_V        = M5
# Order of the pins along each edge, kept from release 1.0.1
export PIN_ORDER          = flow/pin_order.tsv
# Macro and pin placement of the outline
export MACRO_SCRIPT       = flow/macros.tcl
export PIN_SCRIPT         = flow/pins.tcl

# Floorplan targets, read by flow/check_floorplan.py: the macro plan and the
# edge of each port, the first pattern that matches counting
export FLOORPLAN_PLAN     = columns
export PIN_SIDES          = fab*:west eg_*:east apb_*:south core_clk:south pclk:south scan_clk:south \
                            core_rst_n:south presetn:south scan_mode:south scan_en:south scan_in*:north scan_out*:north

# ==============================================================================
# Power grid
# ==============================================================================

# The M5 and M6 straps carry most of the drop beside the SRAM columns, and
# M8 and M9 the rest.
export GRID_M5_PITCH      = 5.4
export GRID_M6_PITCH      = 5.4
export GRID_M7_PITCH      = 21.6
export GRID_TOP_PITCH     = 16.2
export GRID_MACRO_M5_PITCH = 4.32

# ==============================================================================
# Scan
# ==============================================================================

export SCAN_CHAINS        = 16
# Flops that stay unscanned: synchronizer and reset synchronizer stages
export SCAN_EXCLUDE       = *_sync.* *_sync[*
export SCAN_EN_PORT       = scan_en
export SCAN_JOINT_CELL    = BUFx2_ASAP7_75t_R
# Scan outputs are held low outside scan mode
export SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_R
# Flops on a clock net of at most this many take consecutive places in their
# chain: the register clock gates' branches, not the unit gates'.
export SCAN_CLUSTER_MAX   = 128

# ==============================================================================
# Spare cells
# ==============================================================================

# Groups of about 1.3 um2 on a grid, two to a tile where control logic
# holds most of the cells
export SPARE_AREA_PCT       = 1.0
export SPARE_MAX_PITCH      = 60
export SPARE_MIN_TILE_CELLS = 40

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY      = 0.62
# Repair may size scan flops, but takes none of the kit's weak cells. The
# clock gates with two clock inputs load the tree with 6 fF, against 2.2 fF for
# the others, which costs a register gate of 20 flops most of what it saves.
export LAYOUT_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* FAx1_ASAP7* ICGx*DC_ASAP7*
export PLACE_WNS_TARGET   = -45
# Port buffers stand at most this far from their pins, in um
export PORT_BUFFER_REACH  = 6
# Clock muxes are fixed beside the clock pins when this is set, in um.
export CLOCK_MUX_REACH    =
export PICTURE_WIDTH      = 900
export FINAL_PICTURE_WIDTH = 700

# ==============================================================================
# Timing corners after the tree
# ==============================================================================

# Setup at the slow corner, hold at both, each with the fakeram views
export CORNERS            = slow fast

# ==============================================================================
# Clock tree
# ==============================================================================

export CTS_WIRE_LAYER     = M5
export CLOCK_ROUTING_LAYERS = M5-M7
# Most leaves drive a few dozen clock pins over a few microns, where a BUFx4f
# or BUFx6f meets the slew limit with less internal power than a BUFx8 (about
# 1.9 against 2.7 uW a leaf at the workload).
export CTS_BUFFERS        = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER    = BUFx16f_ASAP7_75t_SL
export CTS_PORTS          = core_clk pclk scan_clk
export CTS_PORT_BUFFER    = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW       = 40
# Clock pins are held to 60 ps at the typical corner, about 75 ps at SS.
export CTS_MAX_SLEW       = 70

# ==============================================================================
# Skew schedule
# ==============================================================================

export SKEW_SCHEDULE      = flow/skew_schedule.tsv
export SKEW_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_SL
# The SRAM clock pins load 25 fF each.
export SKEW_BUFFER        = BUFx16f_ASAP7_75t_SL
export SKEW_TAP_BUFFER    = BUFx16f_ASAP7_75t_SL
export SKEW_CLUSTER_SPAN  = 70
# Spans of single groups, in pairs of group and um
export SKEW_GROUP_SPANS   =
export SKEW_TAP_DELAY     = 40
export SKEW_DELAY_BUFFER  = BUFx2_ASAP7_75t_R
# Trim of each group: a trunk buffer of these, with or without one of the
# delay cells ahead of it
export SKEW_TRIM_TRUNKS   = BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_SL \
                            BUFx6f_ASAP7_75t_SL
export SKEW_TRIM_BUFFERS  = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export SKEW_TOLERANCE     = 8
export SKEW_MAX_OFFSET    = 150
# Each group must reach its intent within this at SS: half the specification's
# 20 ps, so that the drift seen between runs stays inside it
export SCHEDULE_TOLERANCE = 10
export SKEW_MAX_DELAYS    = 6

# The APB tree follows the core tree, for shift mode
export BALANCE_CLOCKS     = pclk core_clk
export BALANCE_ROOT_NET   = u_apb_clock_mux.clk_out
export BALANCE_MAX_DELAYS = 16

# ==============================================================================
# Repair after the tree
# ==============================================================================

export SETUP_MARGIN        = 15
# More options of the setup repairs after the tree and at global route
export SETUP_REPAIR_OPTIONS =
export HOLD_MARGIN         = 8
export HOLD_MAX_BUFFER_PCT = 10

# ==============================================================================
# Routing
# ==============================================================================

# M6 is the only horizontal layer over the payload banks, and the traffic to
# the north pins crosses the top of the west payload bank on it.
export GRT_LAYER_ADJUSTMENT = M2-M5 0.25 M6-M7 0.10
export DROUTE_END_ITER      = 64

# ==============================================================================
# ECO and final
# ==============================================================================

export ECO_SETUP_MARGIN           = 5
export ECO_SLEW_MARGIN            = 15
export ECO_CAP_MARGIN             = 10
export ECO_HOLD_MARGIN            = 15
# The clock's 10 ps and 20 ps more at the payload banks' clock pins, whose
# write hold sign-off reads up to 16 ps below this flow's extraction at FF
export ECO_WRITE_HOLD_PINS        = u_buf.u_pay_bank*.u_ram/clk
export ECO_WRITE_HOLD_UNCERTAINTY = 30
# The clock's 10 ps and 15 ps more at the fabric input registers' clock pins
export ECO_PORT_HOLD_PINS         = u_rx*.inq_*/CLK
export ECO_PORT_HOLD_UNCERTAINTY  = 25
# A last functional round for setup alone after the capture round, when set
# Stage whose routed layout the timing rounds start from
export ECO_ROUTE_STAGE            = route
export ECO_SETUP_ROUND            =
# In that round, a gate on a failing path whose wire reaches further than
# this, in um, gets a buffer beside it, when set
export ECO_LONG_WIRE              =
export ECO_LONG_WIRE_BUFFER       = BUFx12f_ASAP7_75t_SL
# Input ports whose routed buffer trees a functional patch's repair holds
export ECO_PATCH_HELD_PORTS       =
# Decaps take the wide gaps, which keeps the filler count near the cell count.
# SRAM powers for the drop estimate, in mW
export SRAM_POWER_MW      = fakeram_256x128 1.5 fakeram7_128x64 0.6 fakeram7_256x32 0.5
export FILL_CELLS         = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
