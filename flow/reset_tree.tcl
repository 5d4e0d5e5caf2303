# ==============================================================================
# reset_tree.tcl: core reset distribution by region
# ==============================================================================

# Sourced by place.tcl after the second global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root and sinks
# ------------------------------------------------------------------------------

proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follows a net up through buffers to the net that its logic drives.
proc unbuffered_net {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [net_source $net]
        if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} { return $net }
        set net [[[$source getInst] findITerm A] getNet]
    }
    error "net [$net getName] lies behind more than 100 buffers"
}

proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend found [$inst getName] {*}[buffers_below [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# Registers without a reset have their RESET_B tied, and those nets are left out.
set reset_pins {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [unbuffered_net [$pin getNet]]
    set source [net_source $root]
    if {$source eq "" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
    dict incr reset_pins [$root getName]
}
if {![dict size $reset_pins]} { error "no register reset pin is driven by logic" }
set reset_root_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_pins] 0]
set reset_root [$block findNet $reset_root_name]
puts "Core reset root $reset_root_name reaches [dict get $reset_pins $reset_root_name] reset pins"

# Global placement's repair has already buffered the net, by timing alone.
set placed_buffers [buffers_below $reset_root]
puts "Removing [llength $placed_buffers] buffers that placement put on the core reset"
if {[llength $placed_buffers]} { remove_buffers {*}$placed_buffers }

# ------------------------------------------------------------------------------
# Sizes and room
# ------------------------------------------------------------------------------

# Each net is driven by the smallest cell whose estimated load stays below its share, which gives edges of
# about 0.3 ns at the slow corner. The estimate takes the wire as a star from the driver.
set tree_cells    {sg13g2_buf_4 0.2 sg13g2_buf_8 0.4 sg13g2_buf_16 0.8}
set wire_pf_um    [expr {[lindex [dict get $wire_values signal] 1] * [dict get $capacitance_scale slow]}]
set fanout        8
set leaf_reach    150.0
set upper_reaches {400.0 1200.0}

proc input_load {iterm} {
    global pin_loads
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists pin_loads($key)]} { set pin_loads($key) [get_property [get_lib_pins $key] capacitance] }
    return $pin_loads($key)
}

proc tree_cell {load} {
    global tree_cells
    foreach {cell share} $tree_cells {
        if {$load <= $share} { return $cell }
    }
    return [lindex $tree_cells end-1]
}

# A point inside a macro's halo or a hard blockage is moved to the nearest edge of that box.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                           [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

proc free_point {x y} {
    global keep_out core_box row_height
    for {set round 0} {$round < 3} {incr round} {
        set moved 0
        foreach box $keep_out {
            lassign $box lx ly ux uy
            if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
            set steps [list [expr {$x - $lx}] [list [expr {$lx - $row_height}] $y] \
                            [expr {$ux - $x}] [list [expr {$ux + $row_height}] $y] \
                            [expr {$y - $ly}] [list $x [expr {$ly - $row_height}]] \
                            [expr {$uy - $y}] [list $x [expr {$uy + $row_height}]]]
            lassign [lindex [lsort -real -stride 2 -index 0 $steps] 1] x y
            set moved 1
        }
        lassign $core_box lx ly ux uy
        set x [expr {min(max($x, $lx + $row_height), $ux - 4 * $row_height)}]
        set y [expr {min(max($y, $ly + $row_height), $uy - 2 * $row_height)}]
        if {!$moved} break
    }
    list $x $y
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Items are {x y object}. A set is halved at the median of its wider extent, in proportion to whole groups,
# until each part holds at most size items within the reach (half-perimeter).
proc spread {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clusters {items size reach} {
    set count [llength $items]
    lassign [spread $items] wide tall
    if {$count <= $size && $wide + $tall <= $reach} { return [list $items] }
    if {$count == 1} { return [list $items] }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {max(1, int(round($count * double($parts / 2) / $parts)))}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
    concat [clusters [lrange $sorted 0 $first-1] $size $reach] [clusters [lrange $sorted $first end] $size $reach]
}

proc centre_of {items} {
    list [mean [lmap item $items { lindex $item 0 }]] [mean [lmap item $items { lindex $item 1 }]]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# A buffer drives the input pins of its cluster. It is sized for their load and the wire to them, and placed
# at their centre.
proc tree_buffer {name x y pins} {
    global block db wire_pf_um tree_insts tree_nets
    set load 0.0
    foreach pin $pins {
        set box [$pin getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] - $x)
                            + abs(([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] - $y)}]
        set load [expr {$load + [input_load $pin] + $distance * $wire_pf_um}]
    }
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block [$db findMaster [tree_cell $load]] ${name}_buffer]
    $inst setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    lappend tree_insts $inst
    lappend tree_nets $net
    list $x $y [$inst findITerm A]
}

proc pin_item {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Every load of the root net is a sink, the few logic inputs that read the reset included, so that each sink
# is reached through the same number of buffers.
set items {}
foreach iterm [$reset_root getITerms] {
    if {![$iterm isOutputSignal]} { lappend items [pin_item $iterm] }
}
set sink_count [llength $items]

set tree_insts {}
set tree_nets  {}
set level 1
set reach $leaf_reach
while {[llength $items] > $fanout || $level == 1} {
    set next {}
    set index 0
    foreach cluster [clusters $items $fanout $reach] {
        lassign [centre_of $cluster] x y
        set pins [lmap item $cluster { lindex $item 2 }]
        lappend next [tree_buffer reset_tree_${level}_$index $x $y $pins]
        incr index
    }
    puts [format "Reset tree level %d: %d buffers for %d items within %s" $level $index [llength $items] \
              [expr {$reach < 1e6 ? [format "%.0f um" $reach] : "the die"}]]
    set items $next
    set reach [expr {$level <= [llength $upper_reaches] ? [lindex $upper_reaches $level-1] : 1e9}]
    incr level
}

# The root buffer stands beside the driver, a small multiplexer near the synchronizer, and drives the top
# level. Placed at the centre of the top level instead, it left the driver a long wire that repair split
# with ten buffers in series.
set driver [net_source $reset_root]
lassign [pin_item $driver] x y
lassign [tree_buffer reset_tree_root $x $y [lmap item $items { lindex $item 2 }]] x y root_input
$root_input connect $reset_root

# Repair would rebuild the tree by timing alone, so the buffers and their nets are kept from it, once wired.
foreach inst $tree_insts { $inst setDoNotTouch 1 }
foreach net [concat [list $reset_root] $tree_nets] { $net setDoNotTouch 1 }

# The nets above the second level run for hundreds of microns, and repair found that a switching neighbour
# could pull them half way across the supply and reset registers. They are routed at twice the width and
# spacing.
create_ndr -name reset_double -width *2 -spacing *2
foreach net $tree_nets {
    if {[regexp {^reset_tree_(root|(\d+)_\d+)$} [$net getName] -> - net_level] && ($net_level eq "" || $net_level > 2)} {
        assign_ndr -ndr reset_double -net [$net getName]
    }
}

set sizes {}
foreach inst $tree_insts { dict incr sizes [[$inst getMaster] getName] }
puts "Core reset tree: $sink_count sinks, $level levels, [llength $tree_insts] buffers\
      ([join [lmap {cell count} $sizes { list $count $cell }] {, }])"
