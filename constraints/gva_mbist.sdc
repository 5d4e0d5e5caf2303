# ==============================================================================
# gva_mbist.sdc: memory BIST mode constraints
# ==============================================================================

set clk_period      8.0
set clk_axil_period 16.0

set test_mode_value 0
set scan_en_value   0
set mbist_en_value  1

source [file join [file dirname [info script]] gva_common.tcl]
