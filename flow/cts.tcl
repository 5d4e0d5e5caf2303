# ==============================================================================
# cts.tcl: clock trees, timing repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_corners 3_place
set_layer_values

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# FIFO read groups
# ------------------------------------------------------------------------------

# The 2P read path leaves little for skew, so each FIFO macro's clock pins and its read registers hang on a
# driver of their own, placed at their centre, and get one small tree below it.
set clock_net  [[$block findBTerm clk] getNet]
set group_cell [$db findMaster sg13g2_buf_8]

foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_fifo\.u_ram\.(u_macro|[ab]_read_data)} [[$iterm getInst] getName] -> port]} {
        lappend group_pins($port) $iterm
    }
}
if {[array size group_pins] != 8} { error "found the read groups of [array size group_pins] FIFO macros, not 8" }

foreach port [lsort -integer [array names group_pins]] {
    set xs {}
    set ys {}
    foreach iterm $group_pins($port) {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
    }
    # The driver and its net get different names, since a netlist may not hold a cell and a net of one name.
    set name clk_fifo_$port
    set inst [odb::dbInst_create $block $group_cell ${name}_driver]
    $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $clock_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $group_pins($port) { $iterm connect $net }
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the clock too. The tree builder spends skew on timing unless bounded.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -apply_ndr none

# ------------------------------------------------------------------------------
# Root rule
# ------------------------------------------------------------------------------

# The nets from the clk pin down to the second buffer level are routed at twice the width and spacing.
proc driven_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend nets [[$inst findITerm X] getNet]
    }
    return $nets
}

create_ndr -name clock_double -width *2 -spacing *2
set first_level [driven_nets $clock_net]
set root_nets [concat [list $clock_net] $first_level]
foreach net $first_level { lappend root_nets {*}[driven_nets $net] }
foreach net $root_nets {
    assign_ndr -ndr clock_double -net [$net getName]
}
puts "Root rule on [llength $root_nets] nets: [lmap net $root_nets { $net getName }]"

# ------------------------------------------------------------------------------
# clk_axil arrival
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The clk_axil tree is shallower, so delay cells at its port bring its mean arrival to that of clk.
proc arrival_gap {} {
    set arrivals [clock_sink_arrivals]
    expr {[mean [dict get $arrivals clk]] - [mean [dict get $arrivals clk_axil]]}
}

set axil_pin [lindex [[$block findBTerm clk_axil] getBPins] 0]
set pin_box  [lindex [$axil_pin getBoxes] 0]
set pad_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pad_y    [expr {[$pin_box yMin] / double($dbu) - 20.0}]
set pads     {}
for {set round 0} {$round < 6} {incr round} {
    set gap [arrival_gap]
    puts [format "clk_axil arrives %.3f ns before clk" $gap]
    if {$gap < 0.05} break
    set cell [expr {$gap > 0.45 ? "sg13g2_dlygate4sd3_1" : $gap > 0.25 ? "sg13g2_dlygate4sd2_1" :
                    $gap > 0.12 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set axil_net [[$block findBTerm clk_axil] getNet]
    lappend pads [insert_buffer -buffer_cell $cell -net [$axil_net getName] -location [list $pad_x $pad_y] \
                      -buffer_name clk_axil_pad_buffer -net_name clk_axil_pad]
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# FIFO group spread
# ------------------------------------------------------------------------------

# A group's macro pins can sit on a leaf of their own and arrive well before its read registers. Pins more
# than 0.2 ns ahead of the group's latest get a buffer in front of them, leaf net by leaf net.
set group_spread 0.2
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach port [lsort -integer [array names group_pins]] {
        set arrivals [lmap iterm $group_pins($port) { get_property [sta_pin $iterm] arrival_max_rise }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set early {}
        foreach iterm $group_pins($port) arrival $arrivals {
            if {$arrival < $latest - $group_spread} { dict lappend early [[$iterm getNet] getName] $iterm }
        }
        dict for {net iterms} $early {
            set boxes [lmap iterm $iterms { $iterm getBBox }]
            set x [mean [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu} }]]
            set y [mean [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu} }]]
            lappend pads [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
                              -location [list $x $y] -buffer_name clk_fifo_${port}_late_buffer -net_name clk_fifo_${port}_late]
            incr added
        }
    }
    puts "FIFO group round $round: $added buffers ahead of early pins"
    if {!$added} break
    estimate_parasitics -placement
}

detailed_placement
if {[llength $pads]} { set_dont_touch $pads }

write_stage_summary 4_1_cts_tree
save_stage 4_1_cts_tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the constraints are read again on the tree.
read_constraints
estimate_parasitics -placement
repair_design -case_ports -slew_margin 60
repair_timing -setup -setup_margin 0.05

# Setup repair can string long runs of buffers on a side path and then fail on it. Runs of more than eight
# buffers that each drive only the next are taken out, and setup is repaired once more.
proc buffer_runs {least} {
    set runs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
        set driver [net_driver $input]
        if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && [llength [net_loads $input]] == 1} continue
        set run [list $inst]
        while 1 {
            set loads [net_loads [[[lindex $run end] findITerm X] getNet]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![string match sg13g2_buf_* [[$next getMaster] getName]] || [$next isDoNotTouch]} break
            lappend run $next
        }
        if {[llength $run] > $least} { lappend runs [lmap item $run { $item getName }] }
    }
    return $runs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set runs [buffer_runs 8]
puts "Setup repair left [llength $runs] runs of more than eight buffers"
if {[llength $runs]} {
    remove_buffers {*}[concat {*}$runs]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05
}

# The SRAM address and data hold times bind at both corners, so hold keeps 0.1 ns in hand.
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement
require_constrained
save_stage 4_cts

estimate_parasitics -placement
write_stage_summary 4_cts
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results_dir/reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 >> $results_dir/reports/4_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results_dir/reports/4_cts_paths.txt
