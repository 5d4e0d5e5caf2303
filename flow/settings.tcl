# ==============================================================================
# settings.tcl: paths, libraries and layers shared by the stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set flow_dir    [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set results_dir [file normalize [expr {[info exists ::env(GVA_RESULTS)] ? $::env(GVA_RESULTS) : "$project_dir/build/gva"}]]
set sdc_file    $project_dir/constraints/gva_func.sdc

# Sign-off reads the flow platform's copies of the kit's technology and cell views, so the layout reads the
# same files and its DEF and timing agree. The SRAM views are the kit's own: the platform lacks the 2P macro,
# and its copy of the 1P Liberty has a capacitance limit of 6.4e-14 pF on every read data pin.
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set fifo_lef  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
set table_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fifo_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set table_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

set fifo_master  RM_IHPSG13_2P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist

set threads [expr {[info exists ::env(GVA_THREADS)] ? $::env(GVA_THREADS) : 4}]
set_thread_count $threads

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# TopMetal2 belongs to the chip, so nothing of the block goes above TopMetal1.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set pin_layer_hor     Metal3
set pin_layer_ver     Metal2

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

set site_name   CoreSite
set site_width  0.48
set row_height  3.78
set macro_halo  20.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc load_design {stage} {
    global cell_lib fifo_lib table_lib results_dir
    read_liberty $cell_lib
    read_liberty $fifo_lib
    read_liberty $table_lib
    read_db $results_dir/$stage.odb
    read_constraints
}

# Every name in the constraints must match something in the design.
proc read_constraints {} {
    global sdc_file
    with_output_to_variable text { read_sdc $sdc_file }
    puts -nonewline $text
    if {[regexp {STA-0366|not found} $text]} {
        error "the constraints name objects that the design lacks"
    }
}

# No input without a delay, no endpoint without a check, no unclocked register.
proc require_constrained {} {
    with_output_to_variable text { check_setup -verbose }
    if {$text ne ""} {
        puts $text
        error "the constraints leave parts of the design untimed"
    }
}

proc save_stage {stage} {
    global results_dir
    write_db  $results_dir/$stage.odb
    write_def $results_dir/$stage.def
}

# The platform's layer and wire values, which it reads from these two variables.
proc set_layer_values {} {
    global platform min_routing_layer max_routing_layer
    set ::env(MIN_ROUTING_LAYER) $min_routing_layer
    set ::env(MAX_ROUTING_LAYER) $max_routing_layer
    source $platform/setRC.tcl
}

# Setup slack in ns, the failing endpoint count and the worst paths by start and end point.
proc write_timing_summary {stage} {
    global results_dir
    file mkdir $results_dir/reports
    set channel [open $results_dir/reports/${stage}_summary.txt w]

    set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts $channel [format "%-22s %10.3f ns" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "%-22s %10.3f ns" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "%-22s %10d" "failing endpoints" [llength $failing]]
    puts $channel [format "%-22s %10.3f ns" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $channel ""
    puts $channel [format "%8s  %-10s %-60s %s" slack group startpoint endpoint]

    foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        puts $channel [format "%8.3f  %-10s %-60s %s" [sta::time_sta_ui [$path slack]] [$path path_group_name] \
                           [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    close $channel
}
