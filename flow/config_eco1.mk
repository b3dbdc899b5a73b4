# ------------------------------------------------------------------------------
# config_eco1.mk  settings of the functional ECO rseq_eco1, over flow/config.mk
# ------------------------------------------------------------------------------

# rseq_eco1 is release 1.2's routed layout with the 12-bit age stamp of
# eco/rtl.patch and the repair of eco/fixes.patch. Synthesis reads the patched
# copy of the tree, and the layout starts from rseq's final database instead
# of a floorplan.

export BUILD_ROOT      = build/eco1
export SIGNOFF_NAME    = rseq_eco1
CHECK_DIR              = build/eco1/checks
EQUIV_BUILD            = build/eco1/equiv
HANDOFF_PUBLISH        = handoff/rseq_eco1

# ==============================================================================
# Patched tree
# ==============================================================================

export ECO_TREE        = build/eco1/tree
export RTL_ROOT        = $(ECO_TREE)/

# ==============================================================================
# Start and patch
# ==============================================================================

# rseq's final layout, built from the committed files by make
ECO_START_VARIANT        =
export ECO_START_DB      = build/flow/final/rseq.odb
ECO_START_DEF            = build/flow/final/rseq.def
ECO_START_NETLIST        = build/flow/final/rseq.v
ECO_START_CHAINS         = build/flow/place/scan_chains.txt
export ECO_PREFIX        = eco1
# Scan outputs are driven by the chains, which synthesis does not see.
export ECO_IGNORE_PORTS  = scan_out*
# Added registers without a routed bus of their own take the clock, scan
# enable and chain place of these.
export ECO_SIBLINGS      = u_ctx.wb_overdue=u_ctx.wb_expire u_ctx.overdue_reset=u_ctx.sweep_index[0] \
                           u_ctx.overdue_done[0]=u_ctx.sweep_done[0] u_csr.count_armed=u_csr.count_ack \
                           u_alloc.queued=u_alloc.outstanding u_ctx.wait_seen=u_ctx.stall_seen
# The timing rounds start from the patched layout.
export ECO_ROUTE_STAGE   = eco_patch
# The patch stage repairs the added nets itself, and the layout's own timing
# rounds are not run again, since they would move and resize routed cells.
ECO_FINAL_STAGE          = eco_patch
CHECK_CHAINS             = $(FLOW_BUILD)/eco_patch/scan_chains.txt
HANDOFF_CHAINS           = $(FLOW_BUILD)/eco_patch/scan_chains.txt
# The final picture marks the patch's cells.
PICTURE_CELLS            = $(FLOW_BUILD)/eco_patch/added_cells.txt
# The forced wrap on both RTLs, the age-rule proof and the new bench runs
# before and after the repair, on the copies and on the start and final
# netlists, sign off with the level.
LEVEL_CHECKS             = eco-wrap eco-proof eco-proof-test eco-fixes-test eco-fixes-gates equiv
# The final netlist is proved against the patched RTL by the equivalence job.
EQUIV_STAGE              = final
EQUIV_TEMPLATE           = tools/equiv/rseq_eco1.yaml
# A routed net that the patch loads farther than this from its driver (um)
# gets a buffer beside the driver for the added loads.
export ECO_ISOLATE_DISTANCE = 5
export ECO_ISOLATE_BUFFER   = BUFx4_ASAP7_75t_R
# Setup aim of the patch's repair on placement estimates (ps)
export ECO_PATCH_SETUP_MARGIN = 20
# rseq_eco1 is the release's new level, so make signoff runs it against the
# release bars; a recording run (SIGNOFF_FLAGS=--record) takes only those.
LEVEL_SIGNOFF_FLAGS      = $(if $(filter --record,$(SIGNOFF_FLAGS)),,--release)
