# ==============================================================================
# eco.tcl: last repairs on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The tree is built, so the clocks are propagated and port budgets count from the mean arrival.
set ::clock_tree_built 1
load_corners 5_route
set_layer_values

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# The same cuts as the first global route.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.0

# ------------------------------------------------------------------------------
# What is left to mend
# ------------------------------------------------------------------------------

wire_parasitics 5_eco_before
write_stage_summary 5_eco_before

set setup_worst [expr {min([lindex [corner_slack slow max] 0], [lindex [corner_slack fast max] 0])}]
set hold_worst  [expr {min([lindex [corner_slack slow min] 0], [lindex [corner_slack fast min] 0])}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d limit misses" $setup_worst $hold_worst $limit_misses]

# Sign-off's extraction reads hold a few picoseconds apart from the flow's, so hold under 20 ps is mended.
# Every repair that would move cells reroutes its nets, so each one runs only where its figure misses.
set hold_floor 0.02
if {$setup_worst >= 0.0 && $hold_worst >= $hold_floor && $limit_misses == 0} {
    puts "Nothing to mend: the routed layout is kept as it is"
    save_stage 5_eco
    write_stage_summary 5_eco
    return
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each cell's master and place before the repair, so that the nets of new, resized or moved cells are found.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]

global_route -start_incremental
if {$limit_misses} { repair_design -case_ports -slew_margin 20 }
if {$setup_worst < 0.0} { repair_timing -setup -setup_margin 0.0 }
if {$hold_worst < $hold_floor} { repair_timing -hold -hold_margin [expr {$hold_floor + 0.01}] }

# Unchanged cells are locked while the new and resized ones are legalized, so that no other wire moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
puts "The ECO touched [dict size $touched] nets"

# Wires of touched nets are routed again from the start, so that no stub stays at a moved pin.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -output_drc $results_dir/reports/5_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
save_stage 5_eco

wire_parasitics 5_eco
write_stage_summary 5_eco
