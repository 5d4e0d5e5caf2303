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
# Rounds
# ------------------------------------------------------------------------------

# A round repairs only the figures that miss, legalizes the new and resized cells with all others locked,
# and routes the touched nets again. The new wires can slow another pin, so up to three rounds run.
set buffer_index 0
set stage 5_eco_before
for {set round 0} {$round < 3} {incr round} {
    wire_parasitics $stage
    if {$round == 0} { write_stage_summary 5_eco_before }

    set setup_worst [expr {min([lindex [corner_slack slow max] 0], [lindex [corner_slack fast max] 0])}]
    set hold_worst  [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                                + [sta::max_fanout_violation_count] + [near_limits]}]
    set slow_pins [slow_macro_pins]
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d limit misses, %d slow macro pins" \
              $round $setup_worst $hold_worst $limit_misses [llength $slow_pins]]
    if {$setup_worst >= $setup_floor && $hold_worst >= $hold_floor && $limit_misses == 0 && ![llength $slow_pins]} break

    remove_fillers
    set before [cell_states]
    global_route -start_incremental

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
