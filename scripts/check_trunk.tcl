# ==============================================================================
# check_trunk.tcl: width of the routed clock trunk wires
# ==============================================================================

# Run as: GVA_DEF=build/gva/6_final.def GVA_CLOCK_PORT=clk openroad -no_init -exit scripts/check_trunk.tcl

set failures 0

proc verdict {ok name detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures
    puts [expr {$failures ? "TRUNK CHECK FAIL ($failures)" : "TRUNK CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set clock_port   [expr {[info exists ::env(GVA_CLOCK_PORT)] ? $::env(GVA_CLOCK_PORT) : ""}]
set width_factor 2.0
set levels       2
# The router narrows a wire to the pin's own width where it enters a pin. A narrow segment whose both ends lie
# within this reach of a pin shape of the net is counted as such a taper, listed, and not failed.
set taper_reach  3.0
set buffers      {sg13g2_buf_* sg13g2_inv_*}
set delays       {sg13g2_dlygate*}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {$clock_port eq ""} {
    verdict 0 input "GVA_CLOCK_PORT names no clock pin"
    finish
}
if {![info exists ::env(GVA_DEF)] || ![file exists $::env(GVA_DEF)]} {
    verdict 0 input "GVA_DEF names no layout"
    finish
}
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Delay cells and the pad cells at the clock pin (named <pin>_pad_buffer) lie within a level, so their
# output nets belong to the level of their input.
proc walk {net level} {
    global buffers delays pads levels
    set found [list [list $level $net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[matches $master $delays] || [string match $pads [$inst getName]]} {
            set next $level
        } elseif {$level < $levels && [matches $master $buffers]} {
            set next [expr {$level + 1}]
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[walk [$output getNet] $next]
            }
        }
    }
    return $found
}

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 input "no net on the $clock_port pin"
    finish
}
set pads  ${clock_port}_pad_buffer*
set trunk [walk [$port getNet] 0]
for {set level 1} {$level <= $levels} {incr level} {
    if {[lsearch -index 0 -exact $trunk $level] < 0} {
        verdict 0 input "the $clock_port tree has no buffer level $level"
        finish
    }
}

# ------------------------------------------------------------------------------
# Segment widths
# ------------------------------------------------------------------------------

proc least_width {layer} {
    set least [$layer getMinWidth]
    expr {$least > 0 ? $least : [$layer getWidth]}
}

# The wire of a path takes the width of its nondefault rule, or the layer's own width where the path has
# no rule (as on the router's tapers to a pin). Patches (RECT) are not wire segments and are only counted.
proc segments {net} {
    global dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} { return -code error "[$net getName] is not routed" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found {}
    set patches 0
    set layer ""
    set rule ""
    set previous ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT {
                set layer [$decoder getLayer]
                set rule ""
                set previous ""
            } \
            $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint]
                if {$previous ne "" && $point ne $previous} {
                    set width [expr {$rule eq "" ? [$layer getWidth] : [$rule getWidth]}]
                    lappend found [list $layer $width $previous $point]
                }
                set previous [lrange $point 0 1]
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set top [$via getTopLayer]
                set layer [expr {[$top getName] eq [$layer getName] ? [$via getBottomLayer] : $top}]
                if {$rule ne ""} {
                    set rule [[$rule getNonDefaultRule] getLayerRule $layer]
                    if {$rule eq "NULL"} { set rule "" }
                }
            } \
            $odb::dbWireDecoder_RECT {
                incr patches
            }
    }
    list $found $patches
}

# Pin shapes of a net in database units, as {xmin ymin xmax ymax}.
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    return $boxes
}

proc near_pin {point boxes reach} {
    lassign $point x y
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx - $reach && $x <= $ux + $reach && $y >= $ly - $reach && $y <= $uy + $reach} { return 1 }
    }
    return 0
}

puts ""
puts "Trunk of $clock_port to buffer level $levels, widths in um against [format %.1f $width_factor] times the layer's minimum"
puts [format "%-5s %-22s %-9s %8s %8s %8s %6s %9s %7s  %s" level net rule segments tapers narrow "short um" narrowest need "layer where"]
foreach entry $trunk {
    lassign $entry level net
    if {[catch { segments $net } result]} {
        verdict 0 [$net getName] $result
        continue
    }
    lassign $result found patches
    if {![llength $found]} {
        verdict 0 [$net getName] "no wire segments"
        continue
    }
    set narrow 0
    set narrow_length 0.0
    set tapers 0
    set boxes [pin_boxes $net]
    set reach [expr {$taper_reach * $dbu}]
    set worst ""
    foreach segment $found {
        lassign $segment layer width from to
        set need [expr {$width_factor * [least_width $layer]}]
        if {$width >= $need} continue
        if {[near_pin $from $boxes $reach] && [near_pin $to $boxes $reach]} {
            incr tapers
            continue
        }
        set length [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
        incr narrow
        set narrow_length [expr {$narrow_length + $length}]
        # Of the narrow segments away from pins, the longest is shown.
        if {$worst eq "" || $length > [lindex $worst 4]} {
            set worst [list $layer $width $need $from $length $to]
        }
    }
    set ndr [$net getNonDefaultRule]
    if {$worst eq ""} {
        set detail "-"
    } else {
        lassign $worst layer width need from length to
        set detail [format "%.3f %.3f %s (%.2f %.2f)-(%.2f %.2f)" [expr {$width / double($dbu)}] [expr {$need / double($dbu)}] \
                        [$layer getName] {*}[lmap value [concat $from $to] { expr {$value / double($dbu)} }]]
    }
    puts [format "%-5d %-22s %-9s %8d %8d %8d %8.1f  %s" $level [$net getName] \
              [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}] [llength $found] $tapers $narrow $narrow_length $detail]
    lappend results [list [$net getName] $narrow $narrow_length $tapers]
}
puts ""

foreach result $results {
    lassign $result name narrow narrow_length tapers
    verdict [expr {!$narrow}] $name [format "%d segments (%.1f um) below %.1f times the minimum width away from pins, %d tapers at pins" \
                                         $narrow $narrow_length $width_factor $tapers]
}

puts ""
puts "trunk_nets [llength $trunk]"
puts "trunk_tapers [tcl::mathop::+ {*}[lmap result $results { lindex $result 3 }]]"
puts "trunk_narrow_segments [tcl::mathop::+ {*}[lmap result $results { lindex $result 1 }]]"
puts [format "trunk_narrow_length_um %.1f" [tcl::mathop::+ 0.0 {*}[lmap result $results { lindex $result 2 }]]]
finish
