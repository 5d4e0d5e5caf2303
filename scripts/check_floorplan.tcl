# ==============================================================================
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ==============================================================================

# Run as: GVA_DEF=build/gva/3_place.def openroad -no_init -exit scripts/check_floorplan.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc verdict {ok name detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures
    puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 54.0
# Placement comes before the clock tree and hold repair, which add a few points.
set utilization_below 5.0
set utilization_above 3.0
set macro_halo        20.0
set scan_chains       16
set top_layer         TopMetal1
set tap_offset        20.0

set sides {
    west  {rx* clk rst_n}
    east  {pay_* desc_*}
    north {axil_* clk_axil rst_axil_n test_mode scan_en scan_in* scan_out* mbist_*}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(GVA_DEF)]} {
    verdict 0 input "GVA_DEF names no layout"
    finish
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set settings [expr {[info exists ::env(GVA_SETTINGS)] ? $::env(GVA_SETTINGS) : "$project_dir/flow/settings.tcl"}]
if {[catch {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_def $::env(GVA_DEF)
} message]} {
    verdict 0 input "can't read $::env(GVA_DEF): $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    verdict 0 input "$::env(GVA_DEF) holds no design"
    finish
}

set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Placement and utilization
# ------------------------------------------------------------------------------

set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}] \
    utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), target %.0f%% at the outline fixed at RTL freeze" \
                     $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]] $target_utilization]

set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio - 2.0) < 0.02}] outline [format "die %.2f x %.2f um, height over width %.3f" [um [$die dx]] [um [$die dy]] $ratio]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

verdict [expr {[llength $macros] == 16}] macro_count "[llength $macros] macros"

set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
verdict [expr {![llength $bad]}] macro_orientation [expr {[llength $bad] ? [join $bad ", "] : "all R0 or MX"}]

set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is [$inst getPlacementStatus]" }
}
verdict [expr {![llength $bad]}] macro_legal [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "inside the core, on the grid and fixed"}]

# Distance between two boxes, 0 where they touch or overlap.
proc box_gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
    expr {max($dx, $dy)}
}

set bad {}
set halo_dbu [expr {$macro_halo * $dbu}]
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set gap [box_gap [$a getBBox] [$b getBBox]]
        if {$gap < 2 * $halo_dbu} { lappend bad [format "%s to %s %.2f um" [$a getName] [$b getName] [um $gap]] }
    }
}
verdict [expr {![llength $bad]}] macro_spacing [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "halos of [expr {$macro_halo}] um apart"}]

set bad {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[box_gap $box [$macro getBBox]] < $halo_dbu} {
            lappend bad "[$inst getName] near [$macro getName]"
        }
    }
}
verdict [expr {![llength $bad]}] macro_keepout [expr {[llength $bad] ? "[llength $bad] cells, [lindex $bad 0]" : "no cell within $macro_halo um of a macro"}]

# Pairs face their shared channel (the upper macro's pins on its bottom edge, the lower one's on its top edge),
# but for the two table macros next to the open middle, which face it.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "bottom" : "top"}
}

set fifo_pairs  {{0 1} {2 3} {4 5} {6 7}}
set table_pairs {{u_match_ram0 u_match_ram1} {u_ctx_ram_lo u_ctx_ram_hi} {u_bitmap_ram0 u_bitmap_ram1} {u_bitmap_ram2 u_bitmap_ram3}}
set facing_middle {u_ctx_ram_hi u_bitmap_ram0}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_port\\?\[(\d+)\\?\]} $name -> port]} { set macro_of($port) $inst }
    if {[regexp {u_engine.*(u_match_ram[01]|u_ctx_ram_lo|u_ctx_ram_hi|u_bitmap_ram[0-3])} $name -> role]} { set macro_of($role) $inst }
}
set bad {}
foreach pair [concat $fifo_pairs $table_pairs] {
    lassign $pair upper lower
    if {![info exists macro_of($upper)] || ![info exists macro_of($lower)]} {
        lappend bad "pair $upper/$lower not found"
        continue
    }
    set upper_box [$macro_of($upper) getBBox]
    set lower_box [$macro_of($lower) getBBox]
    if {[$upper_box yMin] < [$lower_box yMax]} { lappend bad "$upper is not above $lower" }
    set upper_edge [expr {$upper in $facing_middle ? "top" : "bottom"}]
    set lower_edge [expr {$lower in $facing_middle ? "bottom" : "top"}]
    if {[pin_edge $macro_of($upper)] ne $upper_edge} { lappend bad "$upper faces away" }
    if {[pin_edge $macro_of($lower)] ne $lower_edge} { lappend bad "$lower faces away" }
    set channel($upper) [list [$lower_box yMax] [$upper_box yMin]]
}
verdict [expr {![llength $bad]}] macro_pairs [expr {[llength $bad] ? [join $bad "; "] : "8 pairs face their channels, 2 tables the middle"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -stride 2 -index 1 -integer $distance] 0
}

set bad {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    if {![llength [$bterm getBPins]]} {
        lappend bad "$name has no pin"
        continue
    }
    set side [pin_side $bterm]
    if {$wanted eq ""} {
        lappend bad "$name has no side in the plan"
    } elseif {$side ne $wanted} {
        lappend bad "$name on $side, not $wanted"
    }
    if {[regexp {^rx(\d)_} $name -> port] && [info exists channel([expr {$port & 6}])]} {
        lassign $channel([expr {$port & 6}]) low high
        set box [$bterm getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high} { lappend bad "$name outside the channel of FIFO pair [expr {$port / 2}]" }
    }
}
verdict [expr {![llength $bad]}] pin_sides [expr {[llength $bad] ? "[llength $bad] pins, [join [lrange $bad 0 4] {; }]" : "every pin on its edge, MAC pins at their channels"}]

set clock_box [[$block findBTerm clk] getBBox]
set clock_off [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0)}]
verdict [expr {$clock_off <= 10 * $dbu}] clock_pin [format "clk %.2f um from the middle of the west edge" [um $clock_off]]

# ------------------------------------------------------------------------------
# Layers and supply taps
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[catch { source $settings } message]} {
    verdict 0 routing_layers "can't read $settings: $message"
} else {
    set bad {}
    foreach name {min_routing_layer max_routing_layer pin_layer_hor pin_layer_ver} {
        if {![info exists $name]} { lappend bad "$name not set"; continue }
        set layer [$tech findLayer [set $name]]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { lappend bad "$name is [set $name]" }
    }
    verdict [expr {![llength $bad]}] routing_layers [expr {[llength $bad] ? [join $bad "; "] : "settings stop at $top_layer"}]
}

# Routing layers of a net's wire, from its paths and the upper layers of its vias.
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            dict set layers [$decoder getLayer] 1
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            dict set layers [[$decoder getVia] getTopLayer] 1
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[$decoder getTechVia] getTopLayer] 1
        }
    }
    dict keys $layers
}

set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] on [$layer getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "pin [$bterm getName]" }
        }
    }
}
verdict [expr {![llength $above]}] layout_layers [expr {[llength $above] ? [lindex $above 0] : "nothing above $top_layer"}]

# VDD taps at (W/2 - 20, y - 15) and VSS taps at (W/2 + 20, y + 15), y = H(2k+1)/10, each on a TopMetal1 strap.
proc strap_under {net_name x y} {
    global block top_layer
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return 0 }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $top_layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
        }
    }
    return 0
}
set bad {}
set width  [$die dx]
set height [$die dy]
for {set k 0} {$k < 5} {incr k} {
    set y [expr {[$die yMin] + $height * (2 * $k + 1) / 10.0}]
    set vdd_x [expr {int([$die xMin] + $width / 2.0 - $tap_offset * $dbu)}]
    set vss_x [expr {int([$die xMin] + $width / 2.0 + $tap_offset * $dbu)}]
    if {![strap_under VDD $vdd_x [expr {int($y - 15 * $dbu)}]]} { lappend bad [format "VDD tap %d at (%.2f, %.2f)" $k [um $vdd_x] [um [expr {$y - 15 * $dbu}]]] }
    if {![strap_under VSS $vss_x [expr {int($y + 15 * $dbu)}]]} { lappend bad [format "VSS tap %d at (%.2f, %.2f)" $k [um $vss_x] [um [expr {$y + 15 * $dbu}]]] }
}
verdict [expr {![llength $bad]}] supply_taps [expr {[llength $bad] ? "no $top_layer strap under [join $bad {; }]" : "a $top_layer strap of its net under each of the 10 taps"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {A CLK} {
            set found [[$driver getInst] findITerm $pin]
            if {$found ne "NULL" && $next eq ""} { set next $found }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# What a scan net reaches through buffers, inverters, delay cells and the output gate: scan data pins and
# scan_out ports, each with the number of inversions on the way.
proc scan_loads {net depth inversions} {
    set found {}
    if {$net eq "NULL" || $depth > 32} { return $found }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|and2)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet] [expr {$depth + 1}] $inversions]
        } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# Spare flops stand outside the chains, with every input tied.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set bad {}
set lengths {}
set inverting {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend bad "scan_in\[$chain\] missing"; continue }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set inverted 0
    while 1 {
        set loads [scan_loads $net 0 0]
        if {[llength $loads] != 1} {
            lappend bad "chain $chain reaches [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind item inversions
        incr inverted $inversions
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends at $item" }
            break
        }
        dict incr scan_flops [$item getName]
        if {[dict get $scan_flops [$item getName]] > 1} { lappend bad "chain $chain loops"; break }
        incr length
        dict set clocks [clock_port [$item findITerm CLK]] 1
        set net [[$item findITerm Q] getNet]
    }
    if {[dict size $clocks] > 1} { lappend bad "chain $chain mixes [dict keys $clocks]" }
    lappend lengths $length
    if {$inverted % 2} { lappend inverting $chain }
}
set unstitched [llength [lsearch -all -exact [dict values $scan_flops] 0]]
set twice [llength [lsearch -all -regexp [dict values $scan_flops] {^([2-9]|[1-9][0-9]+)$}]]
if {$unstitched} { lappend bad "$unstitched scan flops on no chain" }
if {$twice} { lappend bad "$twice scan flops on two chains" }
verdict [expr {![llength $bad] && [dict size $scan_flops] > 0}] scan_chains \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "$scan_chains chains over [dict size $scan_flops] flops, lengths [join $lengths { }]"}]
if {[llength $inverting]} { puts "note: chains [join $inverting {, }] invert between scan_in and scan_out" }

# Every scan flop and clock gate takes its scan enable from scan_en, through a tree of fan-out 8 at most.
set enables {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]]} { dict set enables [$inst getName] 0 }
}
set bad {}
set widest 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCE"} {
            dict set enables [$inst getName] 1
            if {$inversions % 2} { lappend bad "[$inst getName] takes scan_en inverted" }
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend pending [list [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set missing [llength [lsearch -all -exact [dict values $enables] 0]]
if {$missing} { lappend bad "$missing scan flops or clock gates without scan_en" }
if {$widest > 8} { lappend bad "a net of the scan_en tree drives $widest pins" }
verdict [expr {![llength $bad]}] scan_enable [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "[dict size $enables] scan flops and clock gates, fan-out $widest at most"}]

finish
