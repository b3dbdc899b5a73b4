# ------------------------------------------------------------------------------
# config.mk  flow settings of the resequencer, by stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Design
# ==============================================================================

export DESIGN          = rseq
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7
export RTL_LIST        = rtl/files.f
export SDC_FILE        = constraints/func.sdc
export SHIFT_SDC_FILE  = constraints/shift.sdc
export MACRO_NAMES     = fakeram7_128x64 fakeram_256x128 fakeram7_256x32
export VT_LIST         = LVT RVT SLVT
export THREADS         = 8

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_EFFORT           = medium
export SYNTH_MEMORY_MAX_BITS  = 8192
export SYNTH_RESETS           = core_rst_n presetn
export SYNTH_FIGURES          =
# Flops without a scan twin are barred, as are the kit's weak cells.
export SYNTH_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*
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
export MIN_TAP_ROW        = 14
# Receiver strip at the west edge, and the channel between the lane columns
export LANE_WEST_STRIP    = 16.2
export LANE_CHANNEL       = 18.36
export PAYLOAD_CHANNEL    = 16.2
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export PIN_LAYER_H        = M4
export PIN_LAYER_V        = M5

# ==============================================================================
# Power grid
# ==============================================================================

export GRID_M5_PITCH      = 10.8
export GRID_M6_PITCH      = 10.8
export GRID_M7_PITCH      = 21.6
export GRID_TOP_PITCH     = 32.4
export GRID_MACRO_M5_PITCH = 4.32

# ==============================================================================
# Scan
# ==============================================================================

export SCAN_CHAINS        = 16
# Flops that stay unscanned: synchronizer and reset synchronizer stages
export SCAN_EXCLUDE       = *_sync.* *_sync[*
export SCAN_EN_PORT       = scan_en
export SCAN_JOINT_CELL    = BUFx2_ASAP7_75t_R

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY      = 0.62
# Repair may size scan flops, but takes none of the kit's weak cells.
export LAYOUT_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export PLACE_WNS_TARGET   = -45
export PICTURE_WIDTH      = 900
