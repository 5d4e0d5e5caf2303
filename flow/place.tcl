# ==============================================================================
# place.tcl: global placement, scan chains, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_design 2_3_pdn
set_layer_values

# Metal2 and Metal3 carry most pin access, so global routing counts less of them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# The cells fill about a third of the room between the macros; a higher target keeps related logic close.
set place_density 0.60

# ------------------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------------------

# The first pass places by wire length alone, since the scan data pins are still open. Both passes look at
# routes and swell cells where they crowd: without that, global routing at this stage overflowed by 1,215
# tracks around the central column and the FIFO channel mouths, and by 93 with it and the tables turned.
# They aim at 90% of each gcell's capacity, which leaves room for the buffers of the tree and of repair.
global_placement -density $place_density -routability_driven -routability_target_rc_metric 0.9

source [file join $flow_dir scan_stitch.tcl]
global_connect

# With the chains stitched every endpoint is timed, so the second pass weights nets by slack.
global_placement -incremental -timing_driven -routability_driven -density $place_density -routability_target_rc_metric 0.9
save_stage 3_1_global_place

# ------------------------------------------------------------------------------
# Macro tie cells
# ------------------------------------------------------------------------------

# The placer drew the tie cells of a macro's outermost pins round the macro's corner, and their wires then
# ran along the pin edge through the corner, where global routing overflowed. Each tie cell of a macro pin
# is put beside its pin, outside the halo, and legalized there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved_ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    if {[llength $pins] != 1} continue
    set macro [[lindex $pins 0] getInst]
    set pin_box [[lindex $pins 0] getBBox]
    set macro_box [$macro getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$macro_box xMin]), [$macro_box xMax] - $width)}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {int(($macro_halo + $row_height) * $dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set y [expr {[$macro_box yMin] - $offset}]
    } else {
        set y [expr {[$macro_box yMax] + $offset - int($row_height * $dbu)}]
    }
    $inst setLocation $x $y
    incr moved_ties
}
puts "$moved_ties macro tie cells placed beside their pins"

# ------------------------------------------------------------------------------
# Core reset tree
# ------------------------------------------------------------------------------

source [file join $flow_dir reset_tree.tcl]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join $flow_dir spares.tcl]

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Each input and output port gets a buffer at its pin, so that no port wire reaches far into the logic.
buffer_ports -inputs -outputs

# buffer_ports passes over ports under case analysis (the test inputs, and outputs such as scan_out and
# mbist_done that the modes hold constant), so these get a buffer of their own beside the pin. The clock
# pins are left to the tree.
set port_index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk clk_axil} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered || ![llength [$net getITerms]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name port_buffer_$port_index -net_name port_net_$port_index
    incr port_index
}
puts "$port_index ports buffered beside their pins"

# scan_en, test_mode and mbist_en are held by case analysis and would keep every load unbuffered without
# -case_ports. The Liberty limit of 2.5 ns lets a one-fold gate drive half a millimetre, so repair keeps
# 60% of it in hand and no edge is slower than 1 ns.
repair_design -case_ports -slew_margin 60

detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
require_constrained
save_stage 3_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
write_timing_summary 3_place
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $results_dir/reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results_dir/reports/3_place_paths.txt

# Spare clusters as legalized, with the inputs of each cell on the cluster's tie cell.
set channel [open $results_dir/reports/spares.txt w]
set types {}
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index type]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $types $type]} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] }
        }
        dict set types $type [list $master $inputs]
    }
    lassign [$inst getLocation] x y
    lappend rows [list $index $type [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $channel [format "%-20s %6d" clusters [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]]
puts $channel [format "%-20s %6d" cells [llength $rows]]
puts $channel ""
puts $channel [format "%-8s %-18s %s" type cell "tied inputs"]
dict for {type item} $types { puts $channel [format "%-8s %-18s %s" $type {*}$item] }
puts $channel ""
puts $channel [format "%-6s %-8s %10s %10s" cluster type "x um" "y um"]
foreach row [lsort -integer -index 0 $rows] { puts $channel [format "%-6d %-8s %10.2f %10.2f" {*}$row] }
close $channel
