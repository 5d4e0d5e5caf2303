# ==============================================================================
# synth.tcl: gate-level synthesis of gva
# ==============================================================================

# Words: output folder, then the RTL files in elaboration order.
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

# The views that layout and sign-off read: the flow platform's copy of the kit's cell library and
# technology, and the kit's own SRAM views.
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib   $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fifo_lib   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set table_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set tech_lef   $platform/lef/sg13g2_tech.lef
set cell_lef   $platform/lef/sg13g2_stdcell.lef

set_thread_count [expr {[info exists ::env(GVA_THREADS)] ? $::env(GVA_THREADS) : 4}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library comes first, since it sets the time unit.
read_liberty $cell_lib
read_liberty $fifo_lib
read_liberty $table_lib

# Wires come from the process layers, not from the library's wire-load model.
read_lef -tech $tech_lef
read_lef -library $cell_lef

# Scan flops are swapped in after the floorplan, so their scan pins stay free for stitching.
set_dont_use sg13g2_sdf*
# Delay cells are left for hold repair in layout.
set_dont_use sg13g2_dlygate*
# The design holds no latches outside its clock gates.
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# Clock gates come only from gva_clock_gate, whose cell has a test enable.
set_dont_use sg13g2_lgcp_1
# No three-state buses or bus holders.
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so the RTL's registers pair with the netlist's for the checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets a tie cell of its own, so that scan stitching can free one scan_out at a time.
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# A design unit can stand as the top, as for the mutant proofs. Its ports are not those of the
# constraints, so it is synthesized without them.
set top        [expr {[info exists ::env(GVA_TOP)] ? $::env(GVA_TOP) : "gva"}]
set parameters [expr {[info exists ::env(GVA_PARAMETERS)] ? $::env(GVA_PARAMETERS) : ""}]
set parameter_words {}
foreach parameter $parameters {
  lappend parameter_words -parameter $parameter
}

read_rtl -top $top {*}$parameter_words {*}$rtl_files
if {$top eq "gva"} {
  read_sdc -read_dir /opt/signoff [file join [file dirname [info script]] .. constraints gva_func.sdc]
}

# Clock gates stay as instantiated, also those that a constant enable holds open.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers.tsv
