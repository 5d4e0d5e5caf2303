# ==============================================================================
# check_place.tcl: constraints, legality and supplies after placement
# ==============================================================================

# GVA_PLACED and GVA_SDC may name another database or constraint file than the placement stage's.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set failures 0

proc verdict {ok name detail} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures
    puts [expr {$failures ? "PLACEMENT CHECK FAIL ($failures)" : "PLACEMENT CHECK PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

proc first_lines {text count} {
    set lines [lmap line [split [string trim $text] \n] { string trim $line }]
    set shown [join [lrange $lines 0 [expr {$count - 1}]] "; "]
    if {[llength $lines] > $count} { append shown "; and [expr {[llength $lines] - $count}] more" }
    return $shown
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set placed   [expr {[info exists ::env(GVA_PLACED)] ? $::env(GVA_PLACED) : "$results_dir/3_place.odb"}]
set sdc_file [expr {[info exists ::env(GVA_SDC)] ? [file normalize $::env(GVA_SDC)] : $sdc_file}]

if {[catch {
    read_liberty $cell_lib
    read_liberty $fifo_lib
    read_liberty $table_lib
    read_db $placed
} message]} {
    verdict 0 input "can't read $placed: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    verdict 0 input "$placed holds no design"
    finish
}

set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning of the reader counts, since a pattern that matches nothing only warns.
if {[catch { with_output_to_variable text { read_sdc $sdc_file } } message]} {
    verdict 0 sdc_objects "$sdc_file stops: $message"
    finish
}
set warnings [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error|not found}]
verdict [expr {![llength $warnings]}] sdc_objects \
    [expr {[llength $warnings] ? [first_lines [join $warnings \n] 3] : "every object named in [file tail $sdc_file] exists"}]

# An input port that drives no pin has nothing to time, so it is left out of the unconstrained list, and so
# is the tied clock pin of a spare flop.
with_output_to_variable text { check_setup -verbose }
set gaps {}
set spares 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {^spare_\d+_flop/CLK$} $name]} {
        incr spares
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        continue
    }
    lappend gaps $line
}
set gaps [lsearch -all -inline -not -regexp $gaps {^Warning: There are \d+ unconstrained endpoints\.$}]
set gaps [lsearch -all -inline -not -regexp $gaps "^Warning: There (is|are) $spares unclocked register/latch pins?\\.\$"]
verdict [expr {![llength $gaps]}] constrained \
    [expr {[llength $gaps] ? [first_lines [join $gaps \n] 4] : "no unconstrained endpoint, unclocked register or missing port delay"}]

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

set report [file join [file dirname $placed] reports 3_place_legality.txt]
file mkdir [file dirname $report]
file delete $report
set status [catch { with_output_to_variable text { check_placement -verbose -report_file_name $report } } message]
verdict [expr {!$status}] cell_placement [expr {$status ? "$message, see $report" : "every cell on a row site without overlap"}]

set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]]
verdict [expr {!$unplaced}] placed "$unplaced instances unplaced"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
verdict [expr {[llength $macros] == 16}] macro_count "[llength $macros] macros"

# A macro may be mirrored or turned only where its LEF allows that symmetry.
proc orient_allowed {inst} {
    set master [$inst getMaster]
    switch [$inst getOrient] {
        R0      { return 1 }
        MX      { return [$master getSymmetryX] }
        MY      { return [$master getSymmetryY] }
        R180    { return [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
        default { return [$master getSymmetryR90] }
    }
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set bad {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name is off the manufacturing grid" }
    if {![orient_allowed $inst]} { lappend bad "$name is [$inst getOrient], which its LEF does not allow" }
    foreach other $macros {
        if {[$other getId] > [$inst getId] && [overlap $box [$other getBBox]]} { lappend bad "$name overlaps [$other getName]" }
    }
}
verdict [expr {![llength $bad]}] macro_legal \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "fixed, inside the core, on the grid, in an allowed orientation, apart"}]

set bad {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[overlap $box [$macro getBBox]]} { lappend bad "[$inst getName] on [$macro getName]" }
    }
}
verdict [expr {![llength $bad]}] macro_clear [expr {[llength $bad] ? "[llength $bad] cells, [join [lrange $bad 0 2] {; }]" : "no cell on a macro"}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of a cell or macro is on a supply net of its own kind.
set bad {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName], a [$net getSigType] net"
        }
    }
}
verdict [expr {![llength $bad] && $pins}] supply_pins \
    [expr {[llength $bad] ? "[llength $bad] pins, [join [lrange $bad 0 2] {; }]" : "$pins supply pins on VDD or VSS"}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict 0 grid_$net_name "no net $net_name"
        continue
    }
    set error_file [file join [file dirname $placed] reports 3_place_grid_$net_name.rpt]
    file delete $error_file
    set status [catch { with_output_to_variable text { check_power_grid -net $net_name -error_file $error_file } } message]
    verdict [expr {!$status}] grid_$net_name [expr {$status ? "$message, see $error_file" : "every shape and cell of $net_name joined to the grid"}]
}

finish
