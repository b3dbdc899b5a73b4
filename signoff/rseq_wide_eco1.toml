# ------------------------------------------------------------------------------
# rseq_wide_eco1.toml  sign-off configuration of the ECO rseq_wide_eco1
# ------------------------------------------------------------------------------

# rseq_wide_eco1 is rseq_wide's routed layout with the 12-bit age stamp of
# eco/rtl.patch and the repair of eco/fixes.patch, built by make
# VARIANT=wide_eco1 into build/wide_eco1. The design is the patched copy of
# the tree that rseq_eco1 reads; limits, constraints and goals are rseq's, and
# its figures are recorded under its own name.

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
synth = "build/wide_eco1/flow/synth/rseq.v"
def   = "build/wide_eco1/flow/final/rseq.def"
gds   = "build/wide_eco1/flow/final/rseq.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The patch adds its cells in free sites and routes only its own nets, so
# everything else of rseq_wide's final layout stays, the supply straps on M8 and
# M9 too.
[frozen]
start  = "build/wide/flow/final/rseq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# Generated from the patch stage's patch.json (flow/eco_netlist.py): the
# routed gates that the patch leaves without a load, and its registers.
except = ["_051905_", "_051920_", "_051921_", "_052161_", "_052169_", "_052170_", "_052172_",
          "_052173_", "_052174_", "_052184_", "_052185_", "_052186_", "_052188_", "_052189_",
          "_052190_", "_052192_", "_052194_", "_052195_", "_052196_", "_052197_", "_052198_",
          "_052199_", "_052200_", "_052201_", "_052202_", "_052238_", "_052239_", "_052240_",
          "_052242_", "_052243_", "_052244_", "_052245_", "_052246_", "_052247_", "_052248_",
          "_052249_", "_052250_", "_052251_", "_052252_", "_052253_", "_052254_", "_052255_",
          "_052256_", "_052257_", "_052258_", "_052259_", "_052260_", "_052261_", "_052262_",
          "_052263_", "_052264_", "_052265_", "_052266_", "_052267_", "_052268_", "_052269_",
          "_052270_", "_052271_", "_052272_", "_052273_", "_052274_", "_052275_", "_052276_",
          "_052277_", "_052278_", "_052279_", "_052280_", "_052281_", "_052282_", "_052283_",
          "_052284_", "_052285_", "_052286_", "_052287_", "_052288_", "_052289_", "_052290_",
          "_052291_", "_052292_", "_052293_", "_052294_", "_052295_", "_052296_", "_052297_",
          "_052298_", "_052299_", "_052300_", "_052301_", "_052302_", "_052303_", "_052304_",
          "_052305_", "_052306_", "_052307_", "_052308_", "_052309_", "_052310_", "_052311_",
          "_052312_", "_052313_", "_052314_", "_052315_", "_052316_", "_052317_", "_052318_",
          "_052319_", "_052320_", "_052321_", "_052322_", "_052323_", "_052324_", "_052325_",
          "_052326_", "_052327_", "_052328_", "_052330_", "_052526_", "_052527_", "_052795_",
          "_052796_", "_055425_", "_057816_", "_057819_", "_057820_", "_057829_", "_057834_",
          "_057835_", "_057837_", "_057838_", "_057854_", "_057855_", "_057865_", "_057870_",
          "_057877_", "_057878_", "_057879_", "_057880_", "_057890_", "_057895_", "_057896_",
          "_057906_", "_057907_", "_057917_", "_057921_", "_057928_", "_057933_", "_057934_",
          "_057944_", "_057951_", "_057961_", "_057962_", "_057972_", "_057977_", "_057978_",
          "_057988_", "_057989_", "_057996_", "_058003_", "_058010_", "_058015_", "_058016_",
          "_058023_", "_058030_", "_058037_", "_058044_", "_058045_", "_060904_", "_060905_",
          "_063370_", "_063371_", "_063372_", "_063373_", "_063374_", "_063375_", "_063376_",
          "_063377_", "_063378_", "_063379_", "_063582_", "_063585_", "_063588_", "_063591_",
          "_063594_", "_063595_", "_063597_", "_063598_", "_063599_", "_063600_", "_063701_",
          "_063702_", "_065948_", "_065953_", "_065954_", "_065956_", "_065957_", "_065958_",
          "_065961_", "_065962_", "_065963_", "_065964_", "_065965_", "_065966_", "_065967_",
          "_065968_", "_065969_", "_065970_", "_065971_", "_065972_", "_065973_", "_065974_",
          "_065975_", "_065976_", "_065977_", "_065978_", "_065980_", "_065981_", "_065982_",
          "_065983_", "_065984_", "_065985_", "_065986_", "_065987_", "_065988_", "_065989_",
          "_065990_", "_065991_", "_065993_", "_065994_", "_065998_", "_065999_", "_066001_",
          "_066002_", "_066006_", "_066007_", "_066011_", "_066012_", "_066016_", "_066017_",
          "_066021_", "_066022_", "_066026_", "_066027_", "_066031_", "_066032_", "_066036_",
          "_066037_", "_066041_", "_066042_", "_066046_", "_066047_", "_066051_", "_066052_",
          "_066056_", "_066057_", "_066061_", "_066062_", "_066066_", "_066067_", "_066071_",
          "_066072_", "_066076_", "_066077_", "_066081_", "_066082_", "_066409_", "_066410_",
          "_066411_", "_066412_", "_066413_", "_072268_", "_072271_", "_072273_", "_072276_",
          "_072277_", "_072278_", "_072279_", "_072280_", "_072281_", "_072282_", "_072283_",
          "_072284_", "_072285_", "_072286_", "_072287_", "_072288_", "_072289_", "_072290_",
          "_072291_", "_072292_", "_072295_", "_072298_", "_072301_", "_072303_", "_072304_",
          "_072305_", "_072306_", "_072307_", "_072308_", "_072309_", "_072310_", "_072311_",
          "_072312_", "_072313_", "_072314_", "_072315_", "_074025_", "_074027_", "_074030_",
          "_074032_", "_074038_", "_074040_", "_074042_", "_074044_", "_074057_", "_074059_",
          "_074061_", "_074063_", "_074065_", "_074067_", "_074068_", "_074070_", "_074072_",
          "_074099_", "_074100_", "_074101_", "_074102_", "_074104_", "_074105_", "_074109_",
          "_074112_", "_074113_", "_074114_", "_074115_", "_074116_", "_074117_", "_074118_",
          "_074119_", "_074120_", "_074121_", "_074122_", "_074123_", "_074124_", "_074125_",
          "_074126_", "_074127_", "_074128_", "_074129_", "_074130_", "_074131_", "_074132_",
          "_074133_", "_075657_", "_075697_", "_075699_", "_075701_", "_075703_", "_075704_",
          "_075705_", "_075706_", "_075707_", "_075708_", "_075709_", "_077255_", "_077256_",
          "_077257_", "_077258_", "_077259_", "_077260_", "_077261_", "_077262_", "_077263_",
          "_077290_", "rebuffer6700", "u_alloc.queued[0][0]$_SDFF_PP0_",
          "u_alloc.queued[0][1]$_SDFF_PP0_", "u_alloc.queued[0][2]$_SDFF_PP0_",
          "u_alloc.queued[0][3]$_SDFF_PP0_", "u_alloc.queued[0][4]$_SDFF_PP0_",
          "u_alloc.queued[0][5]$_SDFF_PP0_", "u_alloc.queued[0][6]$_SDFF_PP0_",
          "u_alloc.queued[1][0]$_SDFF_PP0_", "u_alloc.queued[1][1]$_SDFF_PP0_",
          "u_alloc.queued[1][2]$_SDFF_PP0_", "u_alloc.queued[1][3]$_SDFF_PP0_",
          "u_alloc.queued[1][4]$_SDFF_PP0_", "u_alloc.queued[1][5]$_SDFF_PP0_",
          "u_alloc.queued[1][6]$_SDFF_PP0_", "u_alloc.queued[2][0]$_SDFF_PP0_",
          "u_alloc.queued[2][1]$_SDFF_PP0_", "u_alloc.queued[2][2]$_SDFF_PP0_",
          "u_alloc.queued[2][3]$_SDFF_PP0_", "u_alloc.queued[2][4]$_SDFF_PP0_",
          "u_alloc.queued[2][5]$_SDFF_PP0_", "u_alloc.queued[2][6]$_SDFF_PP0_",
          "u_alloc.queued[3][0]$_SDFF_PP0_", "u_alloc.queued[3][1]$_SDFF_PP0_",
          "u_alloc.queued[3][2]$_SDFF_PP0_", "u_alloc.queued[3][3]$_SDFF_PP0_",
          "u_alloc.queued[3][4]$_SDFF_PP0_", "u_alloc.queued[3][5]$_SDFF_PP0_",
          "u_alloc.queued[3][6]$_SDFF_PP0_", "u_csr.count_armed$_SDFFE_PP0P_",
          "u_ctx.hold_stamp[10]$_SDFFE_PP0P_", "u_ctx.hold_stamp[11]$_SDFFE_PP0P_",
          "u_ctx.overdue_done[0]$_SDFF_PP0_", "u_ctx.overdue_done[1]$_SDFF_PP0_",
          "u_ctx.overdue_done[2]$_SDFF_PP0_", "u_ctx.overdue_done[3]$_SDFF_PP0_",
          "u_ctx.overdue_reset$_SDFF_PP0_", "u_ctx.parked_stamp[10]$_SDFFE_PP0P_",
          "u_ctx.parked_stamp[11]$_SDFFE_PP0P_", "u_ctx.tick[10]$_SDFFE_PP0P_",
          "u_ctx.tick[11]$_SDFFE_PP0P_", "u_ctx.u_ctx_bank0.u_ram_1158",
          "u_ctx.u_ctx_bank0.u_ram_1159", "u_ctx.u_ctx_bank1.u_ram_1208",
          "u_ctx.u_ctx_bank1.u_ram_1209", "u_ctx.u_ctx_bank2.u_ram_1183",
          "u_ctx.u_ctx_bank2.u_ram_1184", "u_ctx.u_ctx_bank3.u_ram_1233",
          "u_ctx.u_ctx_bank3.u_ram_1234", "u_ctx.wait_seen$_SDFF_PP0_",
          "u_ctx.wb_overdue$_SDFFE_PP0P_", "u_ctx.wb_stamp[10]$_SDFFE_PP0P_",
          "u_ctx.wb_stamp[11]$_SDFFE_PP0P_"]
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

# Each patch breaks the hold of one held crossing bus of the patched copy,
# which only the RTL assertion behind that bus's exception catches. The
# patch is applied on top of the ECO's own patches.
[[fault]]
name  = "eco1_cfg_bus_loaded_on_write"
build = "make VARIANT=wide_eco1 eco-tree ECO_FAULT=tests/faults/eco1_cfg_bus_loaded_on_write.patch"
fails = "bench"

[[fault]]
name  = "eco1_count_select_cleared"
build = "make VARIANT=wide_eco1 eco-tree ECO_FAULT=tests/faults/eco1_count_select_cleared.patch"
fails = "bench"

[[fault]]
name  = "eco1_count_copy_reloaded"
build = "make VARIANT=wide_eco1 eco-tree ECO_FAULT=tests/faults/eco1_count_copy_reloaded.patch"
fails = "bench"

[[fault]]
name  = "eco1_count_copy_cleared"
build = "make VARIANT=wide_eco1 eco-tree ECO_FAULT=tests/faults/eco1_count_copy_cleared.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

# make VARIANT=wide_eco1 handoff builds the set from the final layout; the text
# views kept in handoff/rseq_wide_eco1/ must equal it. The Liberty models are kept compressed and stay out.
[[rebuilt]]
committed = "handoff/rseq_wide_eco1/rseq.lef"
built     = "build/wide_eco1/flow/handoff/rseq.lef"

[[rebuilt]]
committed = "handoff/rseq_wide_eco1/rseq_*.sdc"
built     = "build/wide_eco1/flow/handoff/rseq_*.sdc"

[[rebuilt]]
committed = "handoff/rseq_wide_eco1/rseq_scan_chains.txt"
built     = "build/wide_eco1/flow/handoff/rseq_scan_chains.txt"

[[rebuilt]]
committed = "handoff/rseq_wide_eco1/rseq_skew_schedule.rpt"
built     = "build/wide_eco1/flow/handoff/rseq_skew_schedule.rpt"

[[rebuilt]]
committed = "handoff/rseq_wide_eco1/rseq_spare_cells.txt"
built     = "build/wide_eco1/flow/handoff/rseq_spare_cells.txt"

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
