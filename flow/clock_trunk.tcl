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

# Register, clock gate and table macro pins go to the nearest rib on their side of the spine. The FIFO
# group drivers are taps of their own.
set clock_net [[$block findBTerm clk] getNet]
set fifo_taps {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box  [$iterm getBBox]
    set x    [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < $spine_x ? "west" : "east"}]
    set key  [list $side [nearest_rib $side $y]]
    if {[string match clk_fifo_*_driver [[$iterm getInst] getName]]} {
        lappend fifo_taps [list $key [$iterm getInst] $x $y]
    } else {
        dict lappend rib_sinks $key [list $iterm $x $y]
    }
}

# ------------------------------------------------------------------------------
# Tap clusters
# ------------------------------------------------------------------------------

# A rib's sinks are halved at the median of their wider extent until no part holds more than a tap should
# drive, so that the trees below the taps come out about equally deep.
set sinks_per_tap 200

proc split_sinks {sinks} {
    global sinks_per_tap
    if {[llength $sinks] <= $sinks_per_tap} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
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

proc add_buffer {cell name x y input_net} {
    global block db trunk_insts
    # A netlist may not hold a cell and a net of one name, so the buffer takes a suffix.
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    lappend trunk_insts $inst
    return $output_net
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The clock gap is a placement blockage, so the clk pin drives the trunk through the gap unbuffered, to the
# junction buffer in the central column. Spine and ribs are cut into stages of at most 450 um.
set stage_most 450.0

foreach item [dict values $rib_sinks] { foreach sink $item { [lindex $sink 0] disconnect } }
foreach tap $fifo_taps { [[lindex $tap 1] findITerm A] disconnect }

set junction_net [add_buffer $trunk_cell clk_junction $spine_x $trunk_y $clock_net]
lappend trunk_nets $junction_net

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# Each half of the spine runs from the junction to its farthest rib in equal stages. A rib driver hangs on
# the stage that passes its height, so no rib waits for a stop of its own.
set rib_keys [dict keys $rib_sinks]
foreach tap $fifo_taps { lappend rib_keys [lindex $tap 0] }
set rib_keys [lsort -unique $rib_keys]

foreach half {north south} {
    set reaches [lmap key $rib_keys {
        set y [lindex $key 1]
        if {($half eq "north") != ($y > $trunk_y)} continue
        expr {abs($y - $trunk_y)}
    }]
    set farthest [tcl::mathfunc::max {*}$reaches]
    set stops [expr {int(ceil($farthest / $stage_most))}]
    set step [expr {$farthest / $stops}]
    set direction [expr {$half eq "north" ? 1 : -1}]
    set spine($half,0) $junction_net
    for {set stop 1} {$stop < $stops} {incr stop} {
        set spine($half,$stop) [add_buffer $trunk_cell clk_spine_${half}_$stop $spine_x \
                                    [expr {$trunk_y + $direction * $stop * $step}] $spine($half,[expr {$stop - 1}])]
        lappend trunk_nets $spine($half,$stop)
    }
    foreach key $rib_keys {
        set y [lindex $key 1]
        if {($half eq "north") != ($y > $trunk_y)} continue
        set spine_net($y) $spine($half,[expr {min($stops - 1, int(abs($y - $trunk_y) / $step))}])
    }
}

# ------------------------------------------------------------------------------
# Ribs and taps
# ------------------------------------------------------------------------------

# A rib driver at the spine feeds the taps of the first stage, and a repeater at the end of each stage feeds
# the next.
set tap_index 0
foreach key $rib_keys {
    lassign $key side y
    set taps {}
    if {[dict exists $rib_sinks $key]} {
        foreach cluster [split_sinks [dict get $rib_sinks $key]] {
            set x [mean [lmap sink $cluster { lindex $sink 1 }]]
            set cy [mean [lmap sink $cluster { lindex $sink 2 }]]
            lappend taps [list $x $cy [lmap sink $cluster { lindex $sink 0 }] ""]
        }
    }
    foreach tap $fifo_taps {
        if {[lindex $tap 0] eq $key} { lappend taps [list [lindex $tap 2] [lindex $tap 3] {} [lindex $tap 1]] }
    }
    set taps [lsort -real -index 0 $taps]
    if {$side eq "west"} { set taps [lreverse $taps] }

    set direction [expr {$side eq "west" ? -1 : 1}]
    set name [format "clk_rib_%s_%d" $side [expr {int($y)}]]
    set rib_net [add_buffer $trunk_cell ${name}_0 [expr {$spine_x + $direction * 4.0}] $y $spine_net($y)]
    lappend trunk_nets $rib_net
    set reach  [expr {$spine_x + $direction * $stage_most}]
    set repeat 1
    set count 0
    foreach tap $taps {
        lassign $tap x tap_y members fifo_driver
        while {$direction * ($x - $reach) > 0 || $count == 7} {
            set rib_net [add_buffer $trunk_cell ${name}_$repeat $reach $y $rib_net]
            lappend trunk_nets $rib_net
            set reach [expr {$reach + $direction * $stage_most}]
            incr repeat
            set count 0
        }
        if {$fifo_driver ne ""} {
            [$fifo_driver findITerm A] connect $rib_net
            lappend tap_nets [[$fifo_driver findITerm X] getNet]
        } else {
            set tap_net [add_buffer $tap_cell clk_tap_$tap_index $x $tap_y $rib_net]
            foreach iterm $members { $iterm connect $tap_net }
            lappend tap_nets $tap_net
            incr tap_index
        }
        incr count
    }
}

puts [format "Clock trunk: %d buffers, %d trunk nets, %d taps" [llength $trunk_insts] [llength $trunk_nets] [llength $tap_nets]]
