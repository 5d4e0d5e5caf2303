# ==============================================================================
# views.tcl: abstract and timing views for the chip
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so that each view gets its own corner's delays.
set corner $::env(GVA_VIEW_CORNER)
set view_libs [dict create \
    slow [list $cell_lib $fifo_lib $table_lib] \
    typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list $fast_cell_lib $fast_fifo_lib $fast_table_lib]]

foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
}
read_db $results_dir/6_final.odb

set ::clock_tree_built 1
set ::gva_timing_view 1
read_constraints
set_layer_values

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

wire_parasitics gva_$corner

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name gva_$corner $results_dir/gva_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/gva.lef
}
