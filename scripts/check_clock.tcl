# ==============================================================================
# check_clock.tcl: clock insertion delay and skew of one corner
# ==============================================================================

# Run as: GVA_DEF=build/gva/6_final.def GVA_CORNER=slow GVA_PARASITICS=build/signoff/gva/parasitics \
#         openroad -no_init -exit scripts/check_clock.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc verdict {ok name detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures corner
    puts [expr {$failures ? "CLOCK CHECK $corner FAIL ($failures)" : "CLOCK CHECK $corner PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set latency_limit    3.0
set skew_limit       0.6
set fifo_skew_limit  0.25
set latency_corner   slow
set clocks           {clk clk_axil}
set fifo_groups      8

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

set corner [expr {[info exists ::env(GVA_CORNER)] ? $::env(GVA_CORNER) : "slow"}]
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_views $corner]} {
    verdict 0 input "GVA_CORNER is $corner, not one of [dict keys $corner_views]"
    finish
}
lassign [dict get $corner_views $corner] cell_view macro_view spef_name

# ------------------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------------------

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
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macro_view.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$macro_view.lib
    read_def $::env(GVA_DEF)
} message]} {
    verdict 0 input "can't read the layout or its views: $message"
    finish
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef ""
if {[info exists ::env(GVA_PARASITICS)]} { set spef $::env(GVA_PARASITICS)/$spef_name.spef }
if {$spef ne "" && [file exists $spef]} {
    if {[catch { read_spef $spef } message]} {
        verdict 0 parasitics "can't read $spef: $message"
        finish
    }
    set parasitics "read from $spef"
} else {
    # Without the sign-off parasitics, the routed wires are extracted here with the kit's rules, which
    # have one process corner, so the slow and fast RC spread is missing.
    define_process_corner -ext_model_index 0 X
    if {[catch { extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules } message]} {
        verdict 0 parasitics "no file at '$spef', and extraction failed: $message"
        finish
    }
    set parasitics "extracted here with nominal RC (no file at '$spef')"
}

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(GVA_SDC)] ? $::env(GVA_SDC) : "$project_dir/constraints/gva_func.sdc"}]
if {[catch { read_sdc $sdc } message]} {
    verdict 0 constraints "can't read $sdc: $message"
    finish
}

# Every driver in the clock network must carry its parasitics, or its delays are guesses.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set unannotated 0
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$name in $clock_ports || ([llength $pin] && [llength [get_property $pin clocks]])} { lappend bare $name }
}
verdict [expr {![llength $bare]}] parasitics \
    "$parasitics; $unannotated drivers unannotated, [llength $bare] of them on clocks [lrange $bare 0 4]"

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins from the timer, macro clock pins from the layout. The BIST clock pins count where a
# clock reaches them.
set sinks [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {![string match *CLK $term]} continue
        set name [string map {\\ ""} [$inst getName]]
        set pin [get_pins [string map {[ \\[ ] \\]} $name]/$term]
        if {[llength $pin] != 1} {
            lappend unclocked $name/$term
        } elseif {[llength [get_property $pin clocks]]} {
            lappend sinks $pin
        } elseif {![string match *BIST_CLK $term]} {
            lappend unclocked $name/$term
        }
    }
}
verdict [expr {![llength $unclocked]}] macro_clocks "[llength $unclocked] macro clock pins without a clock [lrange $unclocked 0 3]"

# Spare flip-flops have their clock pin tied low, and are counted apart.
set arrivals {}
set odd {}
set seen {}
set spares 0
foreach pin $sinks {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string match spare_* $name] && ![llength [get_property $pin clocks]]} {
        incr spares
        continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name $pin
    set clock   [get_full_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {$clock ni $clocks || ![string is double -strict $arrival]} {
        lappend odd "$name ($clock, $arrival)"
        continue
    }
    dict lappend arrivals $clock [list $arrival $name]
    dict lappend arrivals all [list $arrival $name]
    if {[regexp {^g_port\[(\d+)\]\.u_fifo\.u_ram\.(u_macro|[ab]_read_data)} $name -> port match]} {
        dict lappend arrivals fifo$port [list $arrival $name]
        if {$match eq "u_macro"} { dict set macro_seen fifo$port 1 }
    }
}
verdict [expr {![llength $odd]}] sinks "[dict size $seen] sinks, [llength $odd] without an arrival of clk or clk_axil [lrange $odd 0 3]; $spares spare flip-flops left out"

set groups {}
for {set port 0} {$port < $fifo_groups} {incr port} { lappend groups fifo$port }
foreach group [concat $clocks $groups] {
    if {![dict exists $arrivals $group] || ($group in $groups && ![dict exists $macro_seen $group])} {
        verdict 0 sinks "no sinks found for $group"
        finish
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]
}

puts ""
puts "Clock arrival in the functional mode at the $corner corner ($cell_view), in ns"
puts [format "%-10s %6s %9s %9s %9s %7s  %-6s %s" group sinks earliest latest spread limit result "latest sink"]
set figures {}
set worst_fifo {0.0 ""}
foreach group [concat $clocks all $groups] {
    lassign [spread [dict get $arrivals $group]] count first last
    set spread [expr {[lindex $last 0] - [lindex $first 0]}]
    set limit [expr {$group eq "all" ? $skew_limit : $group in $groups ? $fifo_skew_limit : ""}]
    set result [expr {$limit eq "" ? "" : $spread <= $limit ? "pass" : "FAIL"}]
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %7s  %-6s %s" $group $count [lindex $first 0] [lindex $last 0] \
              $spread $limit $result [lindex $last 1]]
    if {$group in $groups} {
        lappend figures ${group}_skew_${corner}_ns $spread
        if {$spread > [lindex $worst_fifo 0]} { set worst_fifo [list $spread $group] }
    }
}
puts ""

lassign [spread [dict get $arrivals all]] count first last
set latency [lindex $last 0]
set latest_sink [lindex $last 1]
set skew    [expr {[lindex $last 0] - [lindex $first 0]}]
set figures [concat [list clock_latency_${corner}_ns $latency clock_skew_${corner}_ns $skew \
                         fifo_skew_${corner}_ns [lindex $worst_fifo 0]] $figures]
foreach clock $clocks {
    set values [lmap entry [dict get $arrivals $clock] { lindex $entry 0 }]
    lappend figures ${clock}_latency_${corner}_ns [tcl::mathfunc::max {*}$values] \
        ${clock}_mean_${corner}_ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {$corner eq $latency_corner} {
    verdict [expr {$latency <= $latency_limit}] insertion_delay [format "%.3f ns at %s, limit %.2f ns" $latency $latest_sink $latency_limit]
} else {
    puts [format "%-4s %-22s %.3f ns, limited at the %s corner only" INFO insertion_delay $latency $latency_corner]
}
verdict [expr {$skew <= $skew_limit}] skew [format "%.3f ns over both clocks, limit %.2f ns" $skew $skew_limit]
verdict [expr {[lindex $worst_fifo 0] <= $fifo_skew_limit}] fifo_skew \
    [format "%.3f ns in %s, limit %.2f ns" [lindex $worst_fifo 0] [lindex $worst_fifo 1] $fifo_skew_limit]

# Earliest and latest sinks with the cells that clock them, root first
proc clock_path {pin} {
    set path {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        set path [linsert $path 0 "[string map {\\ ""} [get_full_name $inst]] ([get_property $inst ref_name])"]
        set input [lindex [get_pins -quiet -of_objects $inst -filter "name == CLK"] 0]
        if {$input eq ""} { set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0] }
        if {$input eq ""} break
        set pin $input
    }
    join $path " > "
}

set ordered [lsort -real -index 0 [dict get $arrivals all]]
puts "Earliest and latest sinks, with the cells that clock them from the root:"
foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
    lassign $entry arrival name
    puts [format "  %.3f  %s" $arrival $name]
    puts "         [clock_path [dict get $seen $name]]"
}
puts ""

# The figures above carry the constraints' 5% late derate. Without it, for the chip's own margins:
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set nominal [lsort -real [lmap pin [dict values $seen] { get_property $pin arrival_max_rise }]]
set nominal_latency [lindex $nominal end]
set nominal_skew    [expr {[lindex $nominal end] - [lindex $nominal 0]}]
puts [format "%-4s %-22s latest %.3f ns, skew %.3f ns without the late derate" INFO nominal $nominal_latency $nominal_skew]
lappend figures clock_latency_nominal_${corner}_ns $nominal_latency clock_skew_nominal_${corner}_ns $nominal_skew

puts ""
foreach {name value} $figures { puts [format "%s %.3f" $name $value] }
finish
