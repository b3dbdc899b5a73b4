# ------------------------------------------------------------------------------
# config_wide_eco1.mk  settings of the functional ECO rseq_wide_eco1
# ------------------------------------------------------------------------------

# rseq_wide_eco1 is rseq_wide's routed layout (W17) with the same patched copy
# of the tree as rseq_eco1: the outline, pins, schedule and checks of the wide
# level, and the patch stage of the ECO level.
include flow/config_wide.mk
include flow/config_eco1.mk

export BUILD_ROOT      = build/wide_eco1
export SIGNOFF_NAME    = rseq_wide_eco1
CHECK_DIR              = build/wide_eco1/checks
EQUIV_BUILD            = build/wide_eco1/equiv
HANDOFF_PUBLISH        = handoff/rseq_wide_eco1

# ==============================================================================
# Start
# ==============================================================================

# rseq_wide's final layout, built by make VARIANT=wide
ECO_START_VARIANT        = wide
export ECO_START_DB      = build/wide/flow/final/rseq.odb
ECO_START_DEF            = build/wide/flow/final/rseq.def
ECO_START_NETLIST        = build/wide/flow/final/rseq.v
ECO_START_CHAINS         = build/wide/flow/place/scan_chains.txt

# ==============================================================================
# Patch
# ==============================================================================

# The patch's repair buffered the trunk of eg_ready's tree, to which the
# patch adds no load, and took 20 ps from the egress output flops (12.3 ps
# left at SS against 30.3 ps in W17), so that tree is held.
export ECO_PATCH_HELD_PORTS = eg_ready
