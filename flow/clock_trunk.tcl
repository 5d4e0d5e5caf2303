# ==============================================================================
# clock_trunk.tcl: clk trunk, spine, ribs and taps
# ==============================================================================

proc um {value} { global dbu; expr {$value / double($dbu)} }
proc to_dbu {value} { global dbu; expr {int(round($value * $dbu))} }

set core    [$block getCoreArea]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

set fifo_boxes  {}
set table_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set item [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$master getName] eq $fifo_master} { lappend fifo_boxes $item } else { lappend table_boxes $item }
}
set fifo_east  [tcl::mathfunc::max {*}[lmap box $fifo_boxes { lindex $box 2 }]]
set table_west [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 0 }]]
set spine_x    [expr {($fifo_east + $table_west) / 2}]

set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# ------------------------------------------------------------------------------
# Ribs
# ------------------------------------------------------------------------------

# A rib runs along the middle of each channel of a macro column, and along the middle of each free stretch
# of the column's height, cut into pieces of at most 400 um. Gaps narrower than a channel get no rib.
set channel_least 120.0
set band_most     400.0

proc column_ribs {boxes low high} {
    global channel_least band_most
    set spans [lsort -real -index 0 [lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]
    set free [list [list $low [lindex $spans 0 0]] [list [lindex $spans end 1] $high]]
    set ribs {}
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        set gap [list [lindex $lower 1] [lindex $upper 0]]
        if {[lindex $gap 1] - [lindex $gap 0] > $band_most} {
            lappend free $gap
        } elseif {[lindex $gap 1] - [lindex $gap 0] > $channel_least} {
            lappend ribs [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
        }
    }
    foreach span $free {
        lassign $span lo hi
        if {$hi - $lo < $channel_least} continue
        set pieces [expr {int(ceil(($hi - $lo) / $band_most))}]
        set step [expr {($hi - $lo) / $pieces}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            lappend ribs [expr {$lo + ($piece + 0.5) * $step}]
        }
    }
    lsort -real $ribs
}

set ribs(west) [column_ribs $fifo_boxes $core_ly $core_uy]
set ribs(east) [column_ribs $table_boxes $core_ly $core_uy]
puts "West ribs at y = [lmap y $ribs(west) { format %.1f $y }]"
puts "East ribs at y = [lmap y $ribs(east) { format %.1f $y }]"

proc nearest_rib {side y} {
    global ribs
    set best ""
    foreach rib $ribs($side) {
        if {$best eq "" || abs($rib - $y) < abs($best - $y)} { set best $rib }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Sinks by rib
# ------------------------------------------------------------------------------

# Register, table macro and gated register pins go to the nearest rib on their side of the spine, each with
# the clock gate in front of it, if any. The FIFO group drivers are taps of their own.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_cell sg13g2_slgcp_1
set clock_net [[$block findBTerm clk] getNet]
set fifo_taps {}
set clock_gates {}
set rib_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clk_fifo_*_driver [$inst getName]]} {
        lassign [pin_centre $iterm] x y
        set side [expr {$x < $spine_x ? "west" : "east"}]
        lappend fifo_taps [list [list $side [nearest_rib $side $y]] $inst $x $y]
        continue
    }
    set gate ""
    set pins [list $iterm]
    if {[[$inst getMaster] getName] eq $gate_cell} {
        set loads {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        if {[llength $loads]} {
            set gate $inst
            set pins $loads
            lappend clock_gates $inst
        }
    }
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        set side [expr {$x < $spine_x ? "west" : "east"}]
        dict lappend rib_sinks [list $side [nearest_rib $side $y]] [list $pin $x $y $gate]
    }
}

# ------------------------------------------------------------------------------
# Tap clusters
# ------------------------------------------------------------------------------

# Below every tap lie exactly four levels: an upper buffer, a clock gate or a middle buffer, a branch buffer
# and leaf buffers. A group at each level holds at most 8 items, for the fanout limit, and spans at most a
# given half-perimeter, so that sparse registers do not hang on long leaf wires. A branch serves the pins of
# one gate, or of no gate. A rib's sinks are halved at the median of their wider extent until a tap needs
# no more than 8 upper buffers.
set fanout       8
set leaf_reach   150.0
set branch_reach 400.0
set upper_reach  400.0

proc extent {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc halves {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items
}

proc centre {items} {
    list [mean [lmap item $items { lindex $item 1 }]] [mean [lmap item $items { lindex $item 2 }]]
}

# Groups of at most size items within reach, as few as can be, cut in proportion along the wider extent.
proc groups {items size reach} {
    set count [llength $items]
    if {$count <= $size && [extent $items] <= $reach} { return [list $items] }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {int(round($count * double($parts / 2) / $parts))}]
    set sorted [halves $items]
    concat [groups [lrange $sorted 0 $first-1] $size $reach] [groups [lrange $sorted $first end] $size $reach]
}

# Branches of a tap as {gate leaves x y}, each leaf as {sinks x y}.
proc branches {sinks} {
    global fanout leaf_reach branch_reach
    set by_gate {}
    foreach sink $sinks { dict lappend by_gate [lindex $sink 3] $sink }
    set found {}
    dict for {gate members} $by_gate {
        set leaves [lmap group [groups $members $fanout $leaf_reach] { list $group {*}[centre $group] }]
        foreach group [groups $leaves $fanout $branch_reach] {
            lappend found [list $gate $group {*}[centre $group]]
        }
    }
    return $found
}

proc upper_groups {sinks} {
    global fanout upper_reach
    groups [lmap branch [branches $sinks] { list $branch {*}[lrange $branch 2 3] }] $fanout $upper_reach
}

proc split_sinks {sinks} {
    global fanout
    if {[llength [upper_groups $sinks]] <= $fanout} { return [list $sinks] }
    set sorted [halves $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set trunk_cell   sg13g2_buf_16
set tap_cell     sg13g2_buf_8
set trunk_insts  {}
set trunk_nets   {}
set tap_nets     {}
set tree_insts   {}

proc add_buffer {cell name x y input_net {list trunk_insts}} {
    global block db $list
    # A netlist may not hold a cell and a net of one name, so the buffer takes a suffix.
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    lappend $list $inst
    return $output_net
}

# ------------------------------------------------------------------------------
# Trees below the taps
# ------------------------------------------------------------------------------

# The clock gate of a group of registers stands at the middle level and drives only the branch buffer beside
# it, since the gate is a weak cell whose delay would follow its load. Where there is no gate, the smallest
# buffer, of about the gate's delay, takes its place. A gate whose registers fall under more than one branch
# is copied, with the same enable and test enable, once for each further branch.
set upper_cell  sg13g2_buf_8
set middle_cell sg13g2_buf_1
set branch_cell sg13g2_buf_4
set leaf_cell   sg13g2_buf_4
set gate_copies {}

proc middle_gate {gate x y} {
    global block gate_copies tree_insts
    if {![dict exists $gate_copies $gate]} {
        dict set gate_copies $gate 0
        set copy $gate
    } else {
        dict incr gate_copies $gate
        set name [$gate getName]_clone_[dict get $gate_copies $gate]
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            set term [[$iterm getMTerm] getName]
            if {$term in {CLK GCLK} || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
            [$copy findITerm $term] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
    }
    $copy setLocation [to_dbu $x] [to_dbu $y]
    $copy setPlacementStatus PLACED
    lappend tree_insts $copy
    return $copy
}

proc leaf_tree {root_net name sinks} {
    global block fanout upper_cell middle_cell branch_cell leaf_cell
    set leaf_index 0
    set branch_index 0
    set upper_index 0
    set uppers [upper_groups $sinks]
    if {[llength $uppers] > $fanout} { error "$name needs [llength $uppers] upper buffers, more than $fanout" }
    foreach upper $uppers {
        lassign [centre $upper] x y
        set upper_net [add_buffer $upper_cell ${name}_upper_$upper_index $x $y $root_net tree_insts]
        incr upper_index

        foreach item $upper {
            lassign [lindex $item 0] gate leaves x y
            if {$gate eq ""} {
                set middle_net [add_buffer $middle_cell ${name}_middle_$branch_index $x $y $upper_net tree_insts]
            } else {
                set copy [middle_gate $gate $x $y]
                [$copy findITerm CLK] connect $upper_net
                set middle_net [[$copy findITerm GCLK] getNet]
            }
            set branch_net [add_buffer $branch_cell ${name}_branch_$branch_index $x $y $middle_net tree_insts]
            incr branch_index

            foreach leaf $leaves {
                lassign $leaf members x y
                set leaf_net [add_buffer $leaf_cell ${name}_leaf_$leaf_index $x $y $branch_net tree_insts]
                foreach sink $members { [lindex $sink 0] connect $leaf_net }
                incr leaf_index
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The clock gap is a placement blockage, so the clk pin drives the trunk through the gap unbuffered, to the
# junction buffer in the central column.
foreach item [dict values $rib_sinks] { foreach sink $item { [lindex $sink 0] disconnect } }
foreach gate $clock_gates { [$gate findITerm CLK] disconnect }
foreach tap $fifo_taps { [[lindex $tap 1] findITerm A] disconnect }

set junction_net [add_buffer $trunk_cell clk_junction $spine_x $trunk_y $clock_net]
lappend trunk_nets $junction_net

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# The spine is a binary tree along the column: each node feeds the middles of the two halves of its stretch,
# so every rib is reached through the same number of buffers and about the same length of wire. The
# stretch is centred on the junction and covers every rib. The first branches are about 860 um long, one
# stage each at twice the width.
set spine_levels 2

set rib_keys [dict keys $rib_sinks]
foreach tap $fifo_taps { lappend rib_keys [lindex $tap 0] }
set rib_keys [lsort -unique $rib_keys]
set rib_heights [lmap key $rib_keys { lindex $key 1 }]
set spine_half [expr {max($trunk_y - [tcl::mathfunc::min {*}$rib_heights], [tcl::mathfunc::max {*}$rib_heights] - $trunk_y) + 1.0}]
set spine_leaves [expr {1 << $spine_levels}]

foreach key $rib_keys {
    set index [expr {int(floor(([lindex $key 1] - $trunk_y + $spine_half) / (2.0 * $spine_half) * $spine_leaves))}]
    dict lappend leaf_ribs [expr {min($spine_leaves - 1, max(0, $index))}] $key
}

proc spine_node {net middle half level first} {
    global spine_levels spine_leaves trunk_cell trunk_nets spine_x leaf_ribs spine_net
    if {$level == $spine_levels} {
        foreach key [dict get $leaf_ribs $first] { set spine_net($key) $net }
        return
    }
    set span [expr {$spine_leaves >> ($level + 1)}]
    foreach side {0 1} {
        set lowest [expr {$first + $side * $span}]
        set used 0
        for {set leaf $lowest} {$leaf < $lowest + $span} {incr leaf} {
            if {[dict exists $leaf_ribs $leaf]} { set used 1 }
        }
        if {!$used} continue
        set direction [expr {$side ? 1 : -1}]
        set child [expr {$middle + $direction * $half / 2}]
        set name clk_spine_[expr {$level + 1}]_[expr {$lowest / $span}]
        set output [add_buffer $trunk_cell $name $spine_x $child $net]
        lappend trunk_nets $output
        spine_node $output $child [expr {$half / 2}] [expr {$level + 1}] $lowest
    }
}

spine_node $junction_net $trunk_y $spine_half 0 0

# ------------------------------------------------------------------------------
# Ribs and taps
# ------------------------------------------------------------------------------

# A rib driver beside the spine drives the whole rib, one stage of up to about 850 um at twice the width,
# and the taps hang on it. A rib with more taps than the fanout limit gets a second driver beside
# the first for its farther taps, so that every tap stays at the same depth.
set tap_index 0
foreach key $rib_keys {
    lassign $key side y
    set taps {}
    if {[dict exists $rib_sinks $key]} {
        foreach cluster [split_sinks [dict get $rib_sinks $key]] {
            lassign [centre $cluster] x cy
            lappend taps [list $x $cy $cluster ""]
        }
    }
    foreach tap $fifo_taps {
        if {[lindex $tap 0] eq $key} { lappend taps [list [lindex $tap 2] [lindex $tap 3] {} [lindex $tap 1]] }
    }
    set taps [lsort -real -index 0 $taps]
    if {$side eq "west"} { set taps [lreverse $taps] }

    set direction [expr {$side eq "west" ? -1 : 1}]
    set drivers [expr {([llength $taps] + $fanout - 1) / $fanout}]
    set per_driver [expr {([llength $taps] + $drivers - 1) / $drivers}]
    for {set driver 0} {$driver < $drivers} {incr driver} {
        set name [format "clk_rib_%s_%d_%d" $side [expr {int($y)}] $driver]
        set rib_net [add_buffer $trunk_cell $name [expr {$spine_x + $direction * 4.0}] $y $spine_net($key)]
        lappend trunk_nets $rib_net

        foreach tap [lrange $taps [expr {$driver * $per_driver}] [expr {($driver + 1) * $per_driver - 1}]] {
            lassign $tap x tap_y members fifo_driver
            if {$fifo_driver ne ""} {
                [$fifo_driver findITerm A] connect $rib_net
                set tap_net [[$fifo_driver findITerm X] getNet]
                set members {}
                foreach iterm [$tap_net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    $iterm disconnect
                    if {[[$inst getMaster] getName] ne $gate_cell} {
                        lappend members [list $iterm {*}[pin_centre $iterm] ""]
                        continue
                    }
                    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                        if {[$load isOutputSignal]} continue
                        lappend members [list $load {*}[pin_centre $load] $inst]
                        $load disconnect
                    }
                    lappend clock_gates $inst
                }
                leaf_tree $tap_net [string range [$fifo_driver getName] 0 end-7] $members
            } else {
                set tap_net [add_buffer $tap_cell clk_tap_$tap_index $x $tap_y $rib_net]
                leaf_tree $tap_net clk_tap_$tap_index $members
                incr tap_index
            }
            lappend tap_nets $tap_net
        }
    }
}

puts [format "Clock trunk: %d buffers, %d trunk nets, %d taps" [llength $trunk_insts] [llength $trunk_nets] [llength $tap_nets]]
puts [format "Trees below the taps: %d cells, %d clock gates copied %d times" [llength $tree_insts] \
          [dict size $gate_copies] [tcl::mathop::+ 0 {*}[dict values $gate_copies]]]
