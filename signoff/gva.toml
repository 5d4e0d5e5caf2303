# ==============================================================================
# gva.toml: sign-off configuration of the gva level
# ==============================================================================

include = "signoff/gva.limits.toml"
design  = "design.json"
patience = 3

related_clocks = [["clk", "clk_axil"]]

[vars]
results = "build/gva"

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["mbist_done", "mbist_fail"]
modes      = ["mbist"]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = ["rx*"]
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["pay_*", "desc_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 7.2]
output_ns = [0.0, 7.2]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gva_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gva_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/gva_mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's model of the FIFO macro, with a stuck-at cell bound into it on request (+sram_fault), so that
# the BIST is seen to fail on a faulty memory.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan and test
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_axil_n"]
to     = ["u_axil_reset_seen.first_stage"]
modes  = ["func", "mbist"]
stages = 2
reason = "the core takes the AXI4-Lite reset pin as data through a two-stage synchronizer of its own, so that it ignores the request before the slave's clocked copy clears it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axil_n"]
modes  = ["func", "mbist"]
stages   = 5
gated_by = ["u_mbist.bist_active"]
reason   = "resets taken through gva_reset_sync: two stages, the register that adds the BIST hold (which the running BIST keeps asserted) and two stages that give the clocked copy from which every register of the domain is reset"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
modes  = ["func", "mbist"]
reason = "held by case analysis outside scan test"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# Release 1.1 recovers power at the workload: at most 36.0 mW at the typical corner, 20% below release 1.0's
# 45.07 mW.
[[goal]]
figure = "power_mw"
max    = 36.0

# The ten supply taps (power.sources) are fixed with the outline in the included limits.

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of a response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored, as the interface specifies"
