# ==============================================================================
# gva_shift.sdc: scan shift mode constraints
# ==============================================================================

set clk_period      40.0
set clk_axil_period 40.0

set test_mode_value 1
set scan_en_value   1
set mbist_en_value  0

source [file join [file dirname [info script]] gva_common.tcl]
