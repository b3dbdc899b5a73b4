# ------------------------------------------------------------------------------
# config_wide.mk  settings of the derivative rseq_wide, over flow/config.mk
# ------------------------------------------------------------------------------

# rseq_wide is the same netlist in an outline 1.3 times as wide as tall, for a
# chip that places its blocks side by side in one row: the fabric planes on
# the north edge, the egress stream on the south edge, APB and clocks on the
# west edge and scan on the east edge. make VARIANT=wide reads these settings
# after flow/config.mk; rseq's settings stay as they are.

export BUILD_ROOT      = build/wide
export SIGNOFF_NAME    = rseq_wide
CHECK_DIR              = build/wide/checks
EQUIV_BUILD            = build/wide/equiv
HANDOFF_PUBLISH        = handoff/rseq_wide

# ==============================================================================
# Outline
# ==============================================================================

# Height over width, as in rseq
export CORE_ASPECT_RATIO  = 0.7692
export MACRO_SCRIPT       = flow/macros_wide.tcl
export PIN_SCRIPT         = flow/pins_wide.tcl
# The pins are placed by rule in flow/pins_wide.tcl, not from a list.
export PIN_ORDER          =

# Strips from north to south: the receivers under the fabric pins, the two
# rows of lane banks, the queue manager band, and the payload banks flush
# with the south edge. Channels between facing banks hold a tapped row and
# both halos.
export WIDE_RECEIVER_STRIP = 16.2
export WIDE_LANE_CHANNEL   = 16.2
export PAYLOAD_CHANNEL     = 16.2
export PAYLOAD_NORTH_CHANNEL = 0

# Pin pitch in tracks: fabric on M5 along the north edge, egress on M5 along
# the south edge, APB, clocks and scan on M4
export WIDE_FABRIC_PIN_TRACKS = 3
export WIDE_EGRESS_PIN_TRACKS = 2
export WIDE_SIDE_PIN_TRACKS   = 3
# Edge of the clock pins, scan_mode and both clock muxes, west or north. From
# the middle of the west edge the tree reached 362.5 ps of insertion and the
# context banks missed their offset by 76 ps (runs/wide_floorplan.rst).
export WIDE_CLOCK_EDGE        = north

VARIANT_FLOORPLAN_VARS = WIDE_RECEIVER_STRIP WIDE_LANE_CHANNEL WIDE_FABRIC_PIN_TRACKS WIDE_EGRESS_PIN_TRACKS \
                         WIDE_SIDE_PIN_TRACKS WIDE_CLOCK_EDGE

# ==============================================================================
# Floorplan targets, read by flow/check_floorplan.py
# ==============================================================================

export FLOORPLAN_PLAN     = rows
export DIE_AREA_MAX       = 51000
export PIN_SIDES          = fab*:north eg_*:south apb_*:west core_clk:$(WIDE_CLOCK_EDGE) pclk:$(WIDE_CLOCK_EDGE) \
                            scan_clk:$(WIDE_CLOCK_EDGE) scan_mode:$(WIDE_CLOCK_EDGE) core_rst_n:west presetn:west \
                            scan_en:west scan_in*:east scan_out*:east
# Clock muxes are fixed beside the clock pins, and stand within this many um
# of them.
export CLOCK_MUX_REACH    = 10

# ==============================================================================
# Skew schedule
# ==============================================================================

export SKEW_SCHEDULE      = flow/skew_schedule_wide.tsv
# The context banks' branches stand in the channels between facing banks,
# one for each channel. With the span of rseq, one branch buffer stood on
# the row above the banks, where VSS dropped by 2.27% (runs/wide_ir.rst).
export SKEW_GROUP_SPANS   = context 30

# ==============================================================================
# Clock tree
# ==============================================================================

# Leaves of BUFx6f and up: with BUFx4f leaves the egress slot registers in
# the payload channels reached 354.8 ps of insertion (runs/wide_ir.rst).
export CTS_BUFFERS        = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# ==============================================================================
# Repair
# ==============================================================================

# No cone of logic is rebuilt: at global route the repair had merged the
# eg_ready select of 33 egress output flops into the gate before it, so that
# eg_ready reached them through two gates (check_port_cones.py).
export SETUP_REPAIR_OPTIONS = -skip_remap

# ==============================================================================
# ECO
# ==============================================================================

# A fourth, functional round, for setup alone. A gate of the egress read
# select in the east payload channel drove 70 um of wire at its largest size
# and left eg_data[148] short by a few picoseconds (runs/wide_ir.rst).
export ECO_SETUP_ROUND    = 1
export ECO_LONG_WIRE      = 30
# The ECO rounds repair on global-route estimates, which read the egress
# select paths from the payload channels 10 to 30 ps faster than the
# extraction that follows, so they aim further than in rseq.
export ECO_SETUP_MARGIN   = 25
