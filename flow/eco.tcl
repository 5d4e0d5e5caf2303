# ==============================================================================
# eco.tcl: last repairs on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The tree is built, so the clocks are propagated and port budgets count from the mean arrival.
set ::clock_tree_built 1
load_corners 5_route
set_layer_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# The same cuts as the first global route.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.0

# ------------------------------------------------------------------------------
# What is left to mend
# ------------------------------------------------------------------------------

# With the sign-off cut resistances and corner scales, the flow reads the worst endpoints of release run 3
# within 11 ps of sign-off for hold and 0 to 0.10 ns below it for setup. The floors keep a margin over the
# 18 ps that the two timer sessions still differ by on the same parasitics.
set hold_floor  0.03
set setup_floor 0.05

# A macro input wired round its macro to a pin on the far side keeps a slow edge, however its driver is
# sized, since the wire is long past any buffer that repair puts near the driver. Sign-off's extraction read
# such edges up to twice as slow as the flow's (0.42 ns at the fast corner against 0.21 ns here), so each
# macro input whose edge here exceeds 0.25 ns, or whose wire runs over 600 um and three times the distance
# to its driver, gets a buffer beside the pin.
set macro_slew_most 0.25
set detour_least    600.0

proc detour {iterm} {
    global dbu detour_least
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} { return 0 }
    set length [expr {[$wire getLength] / double($dbu)}]
    set pin [$iterm getBBox]
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set box [$other getBBox]
        set reach [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
        return [expr {$length > $detour_least && $length > 3.0 * $reach}]
    }
    return 0
}

proc slow_macro_pins {} {
    global macro_slew_most
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            if {[get_property [sta_pin $iterm] slew_max] > $macro_slew_most || [detour $iterm]} { lappend found $iterm }
        }
    }
    return $found
}

# Each cell's master and place, so that the nets of new, resized or moved cells are found.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Signal nets named in a routing fault report.
proc fault_nets {report} {
    if {![file exists $report]} { return {} }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
    return $names
}

# Sign-off's extraction read one buffered net's edge 1.5% slower than the flow's (2.545 ns against the
# 2.507 ns limit), so an edge or a load within 5% of its limit also counts as a miss.
set limit_share 0.95

proc near_limits {} {
    global limit_share
    set near 0
    set slack [sta::max_slew_check_slack]
    set limit [sta::max_slew_check_limit]
    if {$limit > 0 && $slack < (1.0 - $limit_share) * $limit} { incr near }
    set slack [sta::max_capacitance_check_slack]
    set limit [sta::max_capacitance_check_limit]
    if {$limit > 0 && $slack < (1.0 - $limit_share) * $limit} { incr near }
    return $near
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# ------------------------------------------------------------------------------
# Tap trim
# ------------------------------------------------------------------------------

# The taps were balanced on global routes, and on the routed layout of the first release 1.1 run the tap that
# a delay cell had slowed most came out the latest, 0.48 ns after the earliest sink. A tap whose latest sink
# arrives more than the aim after the clock's earliest sink loses its delay cells, as long as its earliest
# sink then stays at or after the clock's earliest.
set skew_aim 0.45

proc sink_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend arrivals {*}[sink_arrivals [[$inst findITerm X] getNet]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend arrivals {*}[sink_arrivals [[$inst findITerm GCLK] getNet]]
        } elseif {![string match spare_* [$inst getName]]} {
            lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
        }
    }
    return $arrivals
}

wire_parasitics 5_eco_tap
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk_tap_\d+_buffer|clk_fifo_\d+_driver)$} [$inst getName]]} {
        set arrivals [lsort -real [sink_arrivals [[$inst findITerm X] getNet]]]
        dict set taps [$inst getName] [list [lindex $arrivals 0] [lindex $arrivals end]]
    }
}
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $taps] { lindex $range 0 }]]
set trimmed {}
set trimmed_taps {}
dict for {name range} $taps {
    lassign $range first last
    if {$last - $earliest <= $skew_aim} continue
    set tap [$block findInst $name]
    set delays {}
    set delay 0.0
    set input [[$tap findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match ${name}_delay* [$driver getName]]} break
        set delay [expr {$delay + [get_property [sta_pin [$driver findITerm X]] arrival_max_rise]
                                - [get_property [sta_pin [$driver findITerm A]] arrival_max_rise]}]
        lappend delays $driver
        set input [[$driver findITerm A] getNet]
    }
    if {![llength $delays] || $first - $delay < $earliest} continue
    puts [format "Tap trim: %s arrives %.3f to %.3f ns, %d delay cells of %.3f ns taken out" \
              $name $first $last [llength $delays] $delay]
    lappend trimmed_taps $name
    lappend trimmed {*}[lmap inst $delays { $inst getName }]
}
# The repair's buffer removal keeps clock buffers, so the tap's input is joined to the delay cell's input by
# hand.
if {[llength $trimmed]} {
    remove_fillers
    global_route -start_incremental
    foreach name $trimmed {
        set cell    [$block findInst $name]
        set input   [[$cell findITerm A] getNet]
        set output  [[$cell findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads {
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        $cell setDoNotTouch 0
        $output setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    foreach name $trimmed_taps {
        set net [[[$block findInst $name] findITerm A] getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/reports/5_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# ------------------------------------------------------------------------------
# Skew trim
# ------------------------------------------------------------------------------

# The tree of release run 7 came out 0.497 ns wide here (0.485 ns at sign-off): late sinks on leaves with
# long wires, early ones on short leaves behind clock gates. Each round takes, net by net from the taps down,
# the loads whose whole subtree lies outside a window of the aim less 20 ps. Late buffers get the size that
# brings the net's latest sink in most. Early loads get the cell in front of them with the least lift that
# brings them into the window, since every picosecond of lift comes off the hold slack of the paths into
# them; where no cell reaches the window, the one that lifts them most. No cell may take them past the
# latest sink. A smaller buffer behind a clock gate is often the faster one, because the
# weak gate then drives less, so every size is tried. A trial cell's net has no extracted wire yet, so the
# next round's extraction judges what was kept.
set skew_hand  0.02
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set lift_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set trim_index 0

proc clock_range {} {
    set all [dict get [clock_sink_arrivals] all]
    list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]
}

proc arrival_range {arrivals} {
    if {![llength $arrivals]} { return {} }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc load_range {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [arrival_range [sink_arrivals [[$inst findITerm X] getNet]]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        return [arrival_range [sink_arrivals [[$inst findITerm GCLK] getNet]]]
    }
    arrival_range [list [get_property [sta_pin $iterm] arrival_max_rise]]
}

proc group_range {iterms} {
    set first 1e9
    set last -1e9
    foreach iterm $iterms {
        lassign [load_range $iterm] low high
        set first [expr {min($first, $low)}]
        set last  [expr {max($last, $high)}]
    }
    list $first $last
}

# Sign-off fails a register clock pin whose edge exceeds 150 ps at the typical corner, about 0.22 ns at the
# slow one, so no change may leave more than 0.2 ns there.
set sink_slew_most 0.2

proc sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set worst [expr {max($worst, [sink_slew [[$inst findITerm X] getNet]])}]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set worst [expr {max($worst, [sink_slew [[$inst findITerm GCLK] getNet]])}]
        } elseif {![string match spare_* [$inst getName]]} {
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max_rise])}]
        }
    }
    return $worst
}

proc worst_slew {insts} {
    set worst 0.0
    foreach inst $insts {
        set worst [expr {max($worst, [get_property [sta_pin [$inst findITerm X]] slew_max_rise])}]
    }
    return $worst
}

# The FIFO read groups keep their own spread, checked after any change below their drivers.
proc fifo_groups_within {} {
    global group_spread
    set arrivals [clock_sink_arrivals]
    for {set port 0} {$port < 8} {incr port} {
        lassign [arrival_range [dict get $arrivals fifo$port]] first last
        if {$last - $first > $group_spread} { return 0 }
    }
    return 1
}
set group_spread 0.2

proc tree_nets {net depth} {
    set found [list [list $depth $net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend found {*}[tree_nets [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend found {*}[tree_nets [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Tree cells are kept from repair, so the mark is lifted for each change.
proc swap_cell {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# A trial cell is taken out by hand, so that the tree net keeps its name.
proc take_out {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc skew_trim {} {
    global skew_aim skew_hand trim_sizes lift_cells trim_index dbu sink_slew_most
    set block  [ord::get_db_block]
    set target [expr {$skew_aim - $skew_hand}]

    # Nets below the taps, the FIFO drivers and the clk_axil pin, the shallowest first.
    set nets {}
    foreach inst [$block getInsts] {
        if {[regexp {^(clk_tap_\d+_buffer|clk_fifo_\d+_driver)$} [$inst getName]]} {
            foreach item [tree_nets [[$inst findITerm X] getNet] 0] {
                lappend nets [list {*}$item [string match clk_fifo_* [$inst getName]]]
            }
        }
    }
    foreach item [tree_nets [[$block findBTerm clk_axil] getNet] 0] { lappend nets [list {*}$item 0] }
    set nets [lsort -integer -index 0 $nets]

    set resized  0
    set inserted 0
    set trimmed  {}
    for {set pass 0} {$pass < 4} {incr pass} {
        lassign [clock_range] earliest latest
        puts [format "Skew trim pass %d: sinks %.3f to %.3f ns" $pass $earliest $latest]
        if {$latest - $earliest <= $target} break
        set changes 0
        foreach item $nets {
            lassign $item - net fifo
            set early {}
            set late {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set range [load_range $iterm]
                if {![llength $range]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[lindex $range 1] < $latest - $target && $master ne "sg13g2_slgcp_1"} { lappend early $iterm }
                if {[lindex $range 0] > $earliest + $target && [string match sg13g2_buf_* $master]} { lappend late $iterm }
            }

            # Late loads
            if {[llength $late]} {
                set insts  [lmap iterm $late { $iterm getInst }]
                set before [lmap inst $insts { [$inst getMaster] getName }]
                lassign [arrival_range [sink_arrivals $net]] - best_last
                set slew_most [expr {max($sink_slew_most, [sink_slew $net])}]
                set best ""
                foreach size $trim_sizes {
                    foreach inst $insts { swap_cell $inst $size }
                    lassign [arrival_range [sink_arrivals $net]] new_first new_last
                    if {$new_first >= $earliest && $new_last < $best_last - 0.002 && [worst_slew $insts] <= 0.3
                        && [sink_slew $net] <= $slew_most && (!$fifo || [fifo_groups_within])} {
                        set best $size
                        set best_last $new_last
                    }
                }
                foreach inst $insts master $before { swap_cell $inst [expr {$best eq "" ? $master : $best}] }
                if {$best ne ""} {
                    incr changes
                    incr resized [llength $insts]
                }
            }

            # Early loads
            if {[llength $early]} {
                set terms [lmap iterm $early { list [$iterm getInst] [[$iterm getMTerm] getName] }]
                set pins  [lmap iterm $early { sta_pin $iterm }]
                set kept  [lmap iterm $early { [$iterm getInst] isDoNotTouch }]
                foreach iterm $early { [$iterm getInst] setDoNotTouch 0 }
                set boxes [lmap iterm $early { $iterm getBBox }]
                set location [list [mean [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu} }]] \
                                   [mean [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu} }]]]
                lassign [group_range $early] best_first
                set best ""
                set fits {}
                foreach cell $lift_cells {
                    set trial [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins \
                        -location $location -buffer_name clk_trim_buffer_$trim_index -net_name clk_trim_$trim_index]]]
                    set group [lmap term $terms { [lindex $term 0] findITerm [lindex $term 1] }]
                    lassign [group_range $group] new_first new_last
                    lassign [arrival_range [sink_arrivals $net]] net_first
                    if {$new_last <= $latest && $net_first >= $earliest && $new_first > $best_first + 0.002
                        && [worst_slew [list $trial]] <= 0.3 && [sink_slew [[$trial findITerm X] getNet]] <= $sink_slew_most
                        && (!$fifo || [fifo_groups_within])} {
                        lappend fits [list $cell $new_first]
                    }
                    take_out $trial
                }
                # The least lift that reaches the window, or else the most.
                set reaching {}
                foreach fit $fits {
                    if {[lindex $fit 1] >= $latest - $target} {
                        lappend reaching $fit
                    }
                }
                if {[llength $reaching]} {
                    set best [lindex [lsort -real -index 1 $reaching] 0 0]
                } elseif {[llength $fits]} {
                    set best [lindex [lsort -real -index 1 $fits] end 0]
                }
                if {$best ne ""} {
                    set cell [insert_buffer -buffer_cell $best -load_pins $pins -location $location \
                                  -buffer_name clk_trim_buffer_$trim_index -net_name clk_trim_$trim_index]
                    lappend trimmed $cell
                    incr trim_index
                    incr changes
                    incr inserted
                }
                foreach term $terms flag $kept { [lindex $term 0] setDoNotTouch $flag }
            }
        }
        if {!$changes} break
    }
    if {[llength $trimmed]} { set_dont_touch $trimmed }
    puts "Skew trim: $resized buffers resized, $inserted cells inserted"
    expr {$resized + $inserted}
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# A round repairs only the figures that miss, legalizes the new and resized cells with all others locked,
# and routes the touched nets again. The new wires can slow another pin, so up to three rounds run. The last
# round does not trim the tree, so that every trim is followed by a round that times it on its own wires and
# repairs what it cost.
set buffer_index 0
set trim_left    1
set stage 5_eco_before
set rounds       3
for {set round 0} {$round < $rounds} {incr round} {
    wire_parasitics $stage
    if {$round == 0} { write_stage_summary 5_eco_before }

    set setup_worst [expr {min([lindex [corner_slack slow max] 0], [lindex [corner_slack fast max] 0])}]
    set hold_worst  [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                                + [sta::max_fanout_violation_count] + [near_limits]}]
    set slow_pins [slow_macro_pins]
    lassign [clock_range] earliest latest
    set skew_wide [expr {$trim_left && $round < $rounds - 1 && $latest - $earliest > $skew_aim - $skew_hand}]
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d limit misses, %d slow macro pins, skew %.3f ns" \
              $round $setup_worst $hold_worst $limit_misses [llength $slow_pins] [expr {$latest - $earliest}]]
    if {$setup_worst >= $setup_floor && $hold_worst >= $hold_floor && $limit_misses == 0 && ![llength $slow_pins]
        && !$skew_wide} break

    remove_fillers
    set before [cell_states]
    global_route -start_incremental

    # The tree is trimmed first, so that repair sees the new clock arrivals.
    if {$skew_wide} { set trim_left [expr {[skew_trim] > 0}] }

    # A trim cell in the clk_axil trunk adds a trunk net, which takes the trunk's wide rule.
    set widened {}
    foreach net [clock_trunk_nets clk_axil] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr clock_double -net [$net getName]
        lappend widened $net
    }

    # The buffer goes 25 um out from the macro's edge, past the halo, on the side of the pin.
    foreach iterm $slow_pins {
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]
                     ? [$macro yMin] / double($dbu) - 25.0 : [$macro yMax] / double($dbu) + 25.0}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_pin $iterm] -location [list $x $y] \
            -buffer_name eco_pin_buffer_$buffer_index -net_name eco_pin_net_$buffer_index
        incr buffer_index
    }
    if {$limit_misses || [llength $slow_pins]} { repair_design -case_ports -slew_margin 30 -cap_margin 20 }
    # Setup repair keeps the port buffers, which it would otherwise take out on paths to the outputs.
    if {$setup_worst < $setup_floor} { repair_timing -setup -setup_margin [expr {$setup_floor + 0.05}] -skip_buffer_removal }
    if {$hold_worst < $hold_floor} { repair_timing -hold -hold_margin [expr {$hold_floor + 0.01}] }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net $widened { dict set touched [$net getName] $net }
    puts "ECO round $round touched [dict size $touched] nets"

    # Wires of touched nets are routed again from the start, so that no stub stays at a moved pin.
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/reports/5_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

    # Faults that the router leaves are routed again, with the wires of every net in them taken up.
    for {set retry 0} {$retry < 2} {incr retry} {
        set faulty [fault_nets $results_dir/reports/5_eco_drc.rpt]
        if {![llength $faulty]} break
        puts "ECO round $round: [llength $faulty] nets in routing faults are routed again"
        foreach name $faulty {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $results_dir/reports/5_eco_drc.rpt \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set stage 5_eco_round_$round
}

check_placement
save_stage 5_eco
wire_parasitics 5_eco
write_stage_summary 5_eco
