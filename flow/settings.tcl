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

set fast_cell_lib  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_fifo_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
set fast_table_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

set fifo_gds  $kit/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
set table_gds $kit/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
set cell_gds  $platform/gds/sg13g2_stdcell.gds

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

# All current enters on the centre line, so the Metal5 straps carry it out to the east and west edges and
# set most of the drop: each rail takes a fifth of Metal5. The straps alternate VDD and VSS every half
# pitch from a quarter pitch above the core, and the clk pin sits between two of them.
set m5_width  8.0
set m5_pitch  40.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc load_design {stage} {
    global cell_lib fifo_lib table_lib results_dir
    read_liberty $cell_lib
    read_liberty $fifo_lib
    read_liberty $table_lib
    read_db $results_dir/$stage.odb
    set ::flow_corners {{"" slow}}
    read_constraints
}

# From the clock tree on, hold is repaired at both corners, since the SRAM hold times bind at each.
proc load_corners {stage} {
    global cell_lib fifo_lib table_lib fast_cell_lib fast_fifo_lib fast_table_lib results_dir
    define_corners slow fast
    foreach lib [list $cell_lib $fifo_lib $table_lib] { read_liberty -corner slow $lib }
    foreach lib [list $fast_cell_lib $fast_fifo_lib $fast_table_lib] { read_liberty -corner fast $lib }
    read_db $results_dir/$stage.odb
    set ::flow_corners {{slow slow} {fast fast}}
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

# No input without a delay, no endpoint without a check, no unclocked register. An input port that drives
# nothing (the low address bits of AXI4-Lite) is listed as an unconstrained endpoint once a reference pin
# sets its delay, and is let pass. So are the spare flops, whose clock pins are tied.
proc require_constrained {} {
    with_output_to_variable text { check_setup -verbose }
    set block [ord::get_db_block]
    set lines {}
    set spares 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {[regexp {^spare_\d+_flop/CLK$} $name]} {
            incr spares
            continue
        }
        set bterm [expr {$name eq "" ? "NULL" : [$block findBTerm $name]}]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            continue
        }
        lappend lines $line
    }
    set text [string trim [regsub -all {Warning: There are \d+ unconstrained endpoints\.\s*(?=Warning|$)} [join $lines \n] ""]]
    set text [string trim [regsub "Warning: There (is|are) $spares unclocked register/latch pins?\\.\\s*" $text ""]]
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

# ------------------------------------------------------------------------------
# Wire resistance and capacitance
# ------------------------------------------------------------------------------

# Sign-off extracts with the cut resistances of the technology LEF and scales every capacitance by corner.
# The platform's layer values set the cuts to a tenth of the LEF's (2 ohm for Via1 to Via4), which made long
# wires with many cuts read up to twice as fast in the flow, so the estimates and the extraction here take the
# LEF's cuts and the corner's capacitance scale.
set cut_resistance    {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Placement and the tree builder estimate a net by one value per micron. These are the totals of sign-off's
# typical extraction of release run 3 over its routed length (kilohm and pF per um), for clock nets and the
# rest. The platform's values had 6% less capacitance and, for signal nets, a third more resistance.
set wire_values {signal {1.540e-3 1.828e-4} clock {2.459e-3 1.553e-4}}

# Each entry of ::flow_corners pairs a timer corner ("" where only one is loaded) with its process corner.
proc corner_option {sta_corner} {
    expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}
}

# The platform's per-micron values of each routing layer and the measured wire values, scaled to each loaded
# corner.
proc set_layer_values {} {
    global platform min_routing_layer max_routing_layer cut_resistance capacitance_scale wire_values
    set ::env(MIN_ROUTING_LAYER) $min_routing_layer
    set ::env(MAX_ROUTING_LAYER) $max_routing_layer
    set channel [open $platform/setRC.tcl]
    set text [read $channel]
    close $channel

    foreach pair $::flow_corners {
        lassign $pair sta_corner process
        set scale [dict get $capacitance_scale $process]
        set corner [corner_option $sta_corner]
        foreach {- layer resistance capacitance} [regexp -all -inline -line \
                {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        dict for {kind values} $wire_values {
            lassign $values resistance capacitance
            set_wire_rc {*}$corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        # The timer's resistance unit is the kilohm.
        dict for {cut ohms} $cut_resistance {
            if {$cut eq "Cont"} continue
            set_layer_rc {*}$corner -via $cut -resistance [expr {$ohms / 1000.0}]
        }
    }
    restore_cut_resistance
}

proc restore_cut_resistance {} {
    global cut_resistance
    set tech [ord::get_db_tech]
    dict for {cut ohms} $cut_resistance { [$tech findLayer $cut] setResistance $ohms }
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

# Worst slack, total negative slack and failing endpoints of one corner and check.
proc corner_slack {corner path_delay} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -corner $corner -path_delay $path_delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
        incr failing
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $path_delay -sort_by_slack] 0]
        set worst [expr {$path eq "" ? 0.0 : [sta::time_sta_ui [$path slack]]}]
    }
    list $worst $total $failing
}

# A clock's trunk: its pin net and the nets of its first two buffer levels. Delay cells and the pad cells
# at a clock's pin (named <pin>_pad_buffer) lie within a level.
proc clock_trunk_nets {port} {
    trunk_walk [[[ord::get_db_block] findBTerm $port] getNet] 0 ${port}_pad_buffer*
}

proc trunk_walk {net level pads} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dlygate* $master] || [string match $pads [$inst getName]]} {
            set next $level
        } elseif {$level < 2 && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
            set next [expr {$level + 1}]
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[trunk_walk [$output getNet] $next $pads]
            }
        }
    }
    return $found
}

# The timer's pin of an odb instance pin. Names from odb escape some brackets and not others.
proc sta_pin {iterm} {
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    get_pins [string map {[ \\[ ] \\]} $name]/[[$iterm getMTerm] getName]
}

# Arrival at every register and macro clock pin, by clock and by FIFO macro with its read registers.
proc clock_sink_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$inst getName]
        if {[$master isBlock]} {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend pins [[$iterm getMTerm] getName] }
            }
        } elseif {[string match sg13g2_sdf* [$master getName]]} {
            set pins CLK
        } else {
            continue
        }
        set group ""
        if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_fifo\.u_ram\.(u_macro|[ab]_read_data)} $name -> port]} { set group fifo$port }
        foreach pin $pins {
            set sta_pin [sta_pin [$inst findITerm $pin]]
            # Spare flops have their clock pin tied.
            if {![llength [get_property $sta_pin clocks]]} continue
            set arrival [get_property $sta_pin arrival_max_rise]
            dict lappend arrivals [get_full_name [lindex [get_property $sta_pin clocks] 0]] $arrival
            dict lappend arrivals all $arrival
            if {$group ne ""} { dict lappend arrivals $group $arrival }
        }
    }
    return $arrivals
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    expr {$sum / max(1, [llength $values])}
}

# Extraction of the routed wires. The extracted parasitics reach timing only through a SPEF, so they are
# written and read back, once for each loaded corner with its capacitance scale. A layout with shorts refuses
# extraction, and timing then falls back on the global routes, which the log says.
proc wire_parasitics {stage} {
    global platform results_dir capacitance_scale
    restore_cut_resistance
    if {[catch { extract_parasitics -ext_model_file $platform/rcx_patterns.rules } message]} {
        puts "Extraction refused ($message): timing from the global routes"
        estimate_parasitics -global_routing
        return
    }
    write_spef $results_dir/$stage.spef

    set channel [open $results_dir/$stage.spef]
    set text [read $channel]
    close $channel
    foreach pair $::flow_corners {
        lassign $pair sta_corner process
        set scaled $results_dir/${stage}_$process.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $process] PF"]
        close $channel
        read_spef {*}[corner_option $sta_corner] $scaled
    }
}

# Slack at both corners, clock arrivals, utilization and cell count of a stage.
proc write_stage_summary {stage} {
    global results_dir
    file mkdir $results_dir/reports
    set channel [open $results_dir/reports/${stage}_summary.txt w]

    puts $channel [format "%-8s %10s %10s %8s %10s %10s %8s" corner "setup ns" "tns ns" failing "hold ns" "tns ns" failing]
    foreach corner {slow fast} {
        lassign [corner_slack $corner max] setup setup_total setup_failing
        lassign [corner_slack $corner min] hold hold_total hold_failing
        puts $channel [format "%-8s %10.3f %10.3f %8d %10.3f %10.3f %8d" $corner $setup $setup_total $setup_failing \
                           $hold $hold_total $hold_failing]
    }

    puts $channel ""
    puts $channel [format "%-10s %7s %8s %8s %8s %8s" sinks count "min ns" "mean ns" "max ns" "spread"]
    dict for {group values} [clock_sink_arrivals] {
        set sorted [lsort -real $values]
        puts $channel [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] [lindex $sorted 0] \
                           [mean $values] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {![$master isBlock]} { incr cells }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts $channel ""
    puts $channel [format "%-22s %10.1f %%" utilization [expr {100.0 * $area / $core_area}]]
    puts $channel [format "%-22s %10d" "standard cells" $cells]
    close $channel
}
