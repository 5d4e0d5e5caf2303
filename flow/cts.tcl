# ==============================================================================
# cts.tcl: clock trunk and trees, timing repair, legal placement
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

# The 2P read path leaves little for skew, so each FIFO macro's clock pins and its read registers, or the
# clock gate in front of them, hang on a driver of their own, placed at their centre, which is a tap of the
# trunk.
set clock_net  [[$block findBTerm clk] getNet]
set group_cell [$db findMaster sg13g2_buf_8]

foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_fifo\.u_ram\.(u_macro|[ab]_read_data|u_read_gate)} [[$iterm getInst] getName] -> port]} {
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

# ------------------------------------------------------------------------------
# Trunk, spine and ribs
# ------------------------------------------------------------------------------

source $flow_dir/clock_trunk.tcl

global_connect
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# The nets from the clk pin to the taps, and the clk_axil trunk below, are routed at twice the width and
# spacing.
create_ndr -name clock_double -width *2 -spacing *2
foreach net [concat [list $clock_net] $trunk_nets] {
    assign_ndr -ndr clock_double -net [$net getName]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The clk trees below the taps are built with the trunk. The tree builder takes only clk_axil, and would
# buffer the trunk again if given clk. The nets behind the clk_axil clock gates are built first, so that the
# tree above them allows for the delay behind each gate. The Liberty fanout limit of 8 binds the clock too,
# and the tree builder spends skew on timing unless bounded.
set axil_net [[$block findBTerm clk_axil] getNet]
set gated_nets {}
foreach iterm [$axil_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}

set tree_options {-sink_clustering_size 8 -max_skew 0.25 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
                  -apply_ndr none}
if {[llength $gated_nets]} { clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options }
clock_tree_synthesis -clk_nets [list [$axil_net getName]] {*}$tree_options
foreach net [clock_trunk_nets clk_axil] { assign_ndr -ndr clock_double -net [$net getName] }

set ::clock_tree_built 1
read_constraints

# The balance below is judged on global routes. The trunk runs on the upper layers at twice the width, and
# the placement estimate, which takes the clock's lower-layer values, makes a long rib far slower than its
# routed wire.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

proc reroute {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# Every tap is reached through the same cells, but the wires and loads below the taps still differ. Each
# tap whose sinks arrive early is slowed, round by round, until the middle of its arrival range lies within
# the shortest delay cell of the latest tap's middle before the first round. The aim stays where it was,
# since a cell can come out slower in place than in the list below, and an aim that followed the latest tap
# would move every tap later round by round.
proc tree_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend arrivals {*}[tree_arrivals [[$inst findITerm X] getNet]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend arrivals {*}[tree_arrivals [[$inst findITerm GCLK] getNet]]
        } else {
            lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
        }
    }
    return $arrivals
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

# Delays of the cells at the slow corner, longest first, with 20 ps in hand.
proc delay_cell {gap} {
    foreach {cell delay} {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.08} {
        if {$gap >= $delay} { return $cell }
    }
    return ""
}

proc tap_middles {drivers} {
    lmap inst $drivers {
        set arrivals [tree_arrivals [[$inst findITerm X] getNet]]
        expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
    }
}

set tap_drivers [lmap net $tap_nets { [net_driver $net] getInst }]
set latest [tcl::mathfunc::max {*}[tap_middles $tap_drivers]]

# Tap sizes
# An early tap with a light tree is first slowed by smaller cells, one size a round: the tap buffer down to
# the smallest, then its upper buffers. A step that overshoots the aim, or gives an edge over 0.3 ns, is
# taken back, and the tap is left as it is.
set tap_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc resize {insts step} {
    global tap_sizes db
    foreach inst $insts {
        set size [expr {[lsearch $tap_sizes [[$inst getMaster] getName]] + $step}]
        $inst swapMaster [$db findMaster [lindex $tap_sizes $size]]
    }
}

proc smaller_step {tap} {
    global tap_sizes
    if {[[$tap getMaster] getName] ne [lindex $tap_sizes 0]} { return [list $tap] }
    set uppers {}
    set name [regsub {_(buffer|driver)$} [$tap getName] ""]
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match ${name}_upper_* [$inst getName]]
            && [[$inst getMaster] getName] ne [lindex $tap_sizes 0]} { lappend uppers $inst }
    }
    return $uppers
}

set fixed {}
for {set round 0} {$round < 4} {incr round} {
    set stepped {}
    foreach inst $tap_drivers middle [tap_middles $tap_drivers] {
        if {$inst in $fixed || $latest - $middle < 0.06} continue
        set step [smaller_step $inst]
        if {![llength $step]} continue
        resize $step -1
        lappend stepped $inst $step
    }
    if {![llength $stepped]} break
    reroute
    set undone 0
    foreach inst $tap_drivers middle [tap_middles $tap_drivers] {
        if {![dict exists $stepped $inst]} continue
        set slew [tcl::mathfunc::max {*}[lmap step_inst [dict get $stepped $inst] {
            get_property [sta_pin [$step_inst findITerm X]] slew_max_rise
        }]]
        if {$middle > $latest + 0.02 || $slew > 0.3} {
            resize [dict get $stepped $inst] 1
            lappend fixed $inst
            incr undone
        }
    }
    puts [format "Tap size round %d: %d taps slowed, %d of them taken back" $round [dict size $stepped] $undone]
    reroute
}

# Delay cells
set pads {}
for {set round 0} {$round < 8} {incr round} {
    set middles [tap_middles $tap_drivers]
    set added 0
    foreach inst $tap_drivers middle $middles {
        set cell [delay_cell [expr {$latest - $middle}]]
        if {$cell eq ""} continue
        set box [$inst getBBox]
        lappend pads [insert_buffer -buffer_cell $cell -load_pins [sta_pin [$inst findITerm A]] \
                          -location [list [um [$box xMin]] [um [$box yMin]]] \
                          -buffer_name [$inst getName]_delay -net_name [$inst getName]_delayed]
        incr added
    }
    puts [format "Tap balance round %d: aim %.3f ns, earliest middle %.3f ns, %d delay cells" $round $latest \
              [tcl::mathfunc::min {*}$middles] $added]
    if {!$added} break
    reroute
}

# ------------------------------------------------------------------------------
# clk_axil arrival
# ------------------------------------------------------------------------------

# The clk_axil tree is shallower, so delay cells at its port bring its mean arrival near that of clk. Aimed
# 0.15 ns short of the clk mean, it ended 0.23 ns short on the routed layout of release 1.0 (1.988 against
# 2.221 ns), and its earliest sinks set the skew of both clocks. The pads therefore aim 0.05 ns short.
set axil_lead 0.05
proc arrival_gap {} {
    global axil_lead
    set arrivals [clock_sink_arrivals]
    expr {[mean [dict get $arrivals clk]] - [mean [dict get $arrivals clk_axil]] - $axil_lead}
}

set axil_pin [lindex [[$block findBTerm clk_axil] getBPins] 0]
set pin_box  [lindex [$axil_pin getBoxes] 0]
set pad_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pad_y    [expr {[$pin_box yMin] / double($dbu) - 20.0}]
for {set round 0} {$round < 6} {incr round} {
    set gap [arrival_gap]
    puts [format "clk_axil arrives %.3f ns before its aim" $gap]
    set cell [delay_cell $gap]
    if {$cell eq ""} break
    set axil_net [[$block findBTerm clk_axil] getNet]
    lappend pads [insert_buffer -buffer_cell $cell -net [$axil_net getName] -location [list $pad_x $pad_y] \
                      -buffer_name clk_axil_pad_buffer -net_name clk_axil_pad]
    foreach net [clock_trunk_nets clk_axil] { assign_ndr -ndr clock_double -net [$net getName] }
    reroute
}

# ------------------------------------------------------------------------------
# FIFO group spread
# ------------------------------------------------------------------------------

# A group's macro pins can sit on a leaf of their own and arrive well before its read registers. Sinks more
# than 0.2 ns ahead of the group's latest get a buffer in front of them, leaf net by leaf net. The sinks are
# the macro's clock pins and the read registers, which lie behind a clock gate, so they are found by name.
set group_spread 0.2
foreach inst [$block getInsts] {
    if {![regexp {^g_port\\?\[(\d+)\\?\]\.u_fifo\.u_ram\.(u_macro|[ab]_read_data)} [$inst getName] -> port]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
            lappend group_sinks($port) $iterm
        }
    }
}
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach port [lsort -integer [array names group_sinks]] {
        set arrivals [lmap iterm $group_sinks($port) { get_property [sta_pin $iterm] arrival_max_rise }]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set early {}
        foreach iterm $group_sinks($port) arrival $arrivals {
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
    reroute
}

global_route -end_incremental -allow_congestion
detailed_placement
if {[llength $pads]} { set_dont_touch $pads }
set_dont_touch [get_cells {clk_junction_buffer clk_spine_* clk_rib_* clk_tap_* clk_fifo_*}]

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
