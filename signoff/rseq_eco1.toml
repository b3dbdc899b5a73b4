# ------------------------------------------------------------------------------
# rseq_eco1.toml  sign-off configuration of the functional ECO rseq_eco1
# ------------------------------------------------------------------------------

# rseq_eco1 is release 1.2's routed layout with the 12-bit age stamp of
# eco/rtl.patch, built by make VARIANT=eco1 into build/eco1. The design is the
# patched copy of the tree; limits, constraints and goals are rseq's, and its
# figures are recorded under its own name.

include = "signoff/rseq.limits.toml"
design  = "build/eco1/tree/design.json"

# Every time-out of the sign-off is multiplied by four, for a design of this
# size on a shared machine. The CPU limits of the mutant proofs, 20 s and
# 135 s, stay the same at patience 2 and 4. The proofs that replace the
# clock-gate mutants 15 and 101 took 58 to 104 s of CPU, the more the busier
# the machine, so make signoff pins its job count, and the bars hold with
# both mutants as survivors.
patience = 4

# ------------------------------------------------------------------------------
# Implementation views
# ------------------------------------------------------------------------------

[files]
synth = "build/eco1/flow/synth/rseq.v"
def   = "build/eco1/flow/final/rseq.def"
gds   = "build/eco1/flow/final/rseq.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The patch adds its cells in free sites and routes only its own nets, so
# everything else of rseq's final layout stays, the supply straps on M8 and
# M9 too.
[frozen]
start  = "build/flow/final/rseq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# Generated from the patch stage's patch.json (flow/eco_netlist.py): the
# routed gates that the patch leaves without a load, and its registers.
except = ["_063370_", "_063371_", "_063372_", "_063373_", "_063374_", "_063375_", "_063376_",
          "_063377_", "_063378_", "_063379_", "_077290_", "_077426_",
          "u_ctx.u_ctx_bank0.u_ram_1136", "u_ctx.u_ctx_bank1.u_ram_1208",
          "u_ctx.u_ctx_bank1.u_ram_1209", "u_ctx.u_ctx_bank2.u_ram_1160",
          "u_ctx.u_ctx_bank2.u_ram_1161", "u_ctx.u_ctx_bank3.u_ram_1233",
          "u_ctx.u_ctx_bank3.u_ram_1234",
          "u_ctx.hold_stamp[10]$_SDFFE_PP0P_", "u_ctx.hold_stamp[11]$_SDFFE_PP0P_",
          "u_ctx.overdue_done[0]$_SDFF_PP0_", "u_ctx.overdue_done[1]$_SDFF_PP0_",
          "u_ctx.overdue_done[2]$_SDFF_PP0_", "u_ctx.overdue_done[3]$_SDFF_PP0_",
          "u_ctx.overdue_reset$_SDFF_PP0_", "u_ctx.parked_stamp[10]$_SDFFE_PP0P_",
          "u_ctx.parked_stamp[11]$_SDFFE_PP0P_", "u_ctx.tick[10]$_SDFFE_PP0P_",
          "u_ctx.tick[11]$_SDFFE_PP0P_", "u_ctx.wb_overdue$_SDFFE_PP0P_",
          "u_ctx.wb_stamp[10]$_SDFFE_PP0P_", "u_ctx.wb_stamp[11]$_SDFFE_PP0P_"]
reason = "the added registers join the context unit's clock leaves beside their siblings, and the gates whose only loads the patch replaces are removed"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds a bit above 11, so the upper write-data bits are not stored"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into 16 chains after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.cfg_req", "u_regfile.count_req", "u_csr.cfg_ack", "u_csr.count_ack",
          "u_csr.cfg_valid", "u_csr.core_ready"]
reason = "four-phase request and acknowledge, and two status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.cfg_timeout", "u_regfile.cfg_uc_weight", "u_regfile.cfg_mc_weight",
          "u_regfile.count_select"]
reason = "held configuration bus and counter select, taken by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.count_value"]
reason = "held counter copy, taken by the register file only after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each patch breaks the hold of one held crossing bus, which only the RTL
# assertion behind that bus's exception catches.
[[fault]]
patch = "tests/faults/cfg_bus_loaded_on_write.patch"
build = "make VARIANT=eco1 eco-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/count_select_cleared.patch"
build = "make VARIANT=eco1 eco-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/count_copy_reloaded.patch"
build = "make VARIANT=eco1 eco-tree"
fails = "bench"

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

# make VARIANT=eco1 handoff builds the set from the final layout; the text
# views kept in handoff/rseq_eco1/ must equal it. The Liberty models are kept compressed and stay out.
[[rebuilt]]
committed = "handoff/rseq_eco1/rseq.lef"
built     = "build/eco1/flow/handoff/rseq.lef"

[[rebuilt]]
committed = "handoff/rseq_eco1/rseq_*.sdc"
built     = "build/eco1/flow/handoff/rseq_*.sdc"

[[rebuilt]]
committed = "handoff/rseq_eco1/rseq_scan_chains.txt"
built     = "build/eco1/flow/handoff/rseq_scan_chains.txt"

[[rebuilt]]
committed = "handoff/rseq_eco1/rseq_skew_schedule.rpt"
built     = "build/eco1/flow/handoff/rseq_skew_schedule.rpt"

[[rebuilt]]
committed = "handoff/rseq_eco1/rseq_spare_cells.txt"
built     = "build/eco1/flow/handoff/rseq_spare_cells.txt"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# power_mw counts each SRAM twice, by its model's energy tables and by the
# specification's figure, so the standard cells are held on their own: a
# quarter below release 1.0.1 (32.3 mW), at the typical corner and the
# workload's activity.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 24.0

# The 1.25 GHz speed grade. The locked period is the ceiling for the
# 1.125 GHz grade, and the port budgets stay in absolute time.
[[goal]]
figure = "period_ns"
max    = 0.800
