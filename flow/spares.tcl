# ==============================================================================
# spares.tcl: spare cell clusters for metal-only changes
# ==============================================================================

# Sourced by place.tcl after the core reset tree, so the spares join no scan chain and no tree.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# About 1% of the 71,926 cells of release run 5's final layout, in clusters of eight cells. A tie cell
# holds at most the fanout limit of 8 inputs, so each cluster has two.
set spare_clusters 88
set spare_cells {
    flop  sg13g2_sdfrbpq_1 {D SCD SCE RESET_B CLK}
    inv   sg13g2_inv_1     {A}
    buf   sg13g2_buf_1     {A}
    nand2 sg13g2_nand2_1   {A B}
    nor2  sg13g2_nor2_1    {A B}
    mux2  sg13g2_mux2_1    {A0 A1 S}
}
set tie_cell    sg13g2_tielo
set tie_pin     L_LO
set tie_fanout  8

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Clusters stand on a square grid over the core. A grid point closer than the clearance to a macro or the
# clock gap is dropped, which keeps spares out of the 40 um gaps between FIFO pairs and out of the table
# channels, whose rows belong to the read registers. The pitch is the one whose grid keeps the number of
# points nearest the aim.
set clearance 60.0

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
set obstacles [lmap box $obstacles {
    list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
         [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]
}]

proc open_site {x y} {
    global obstacles
    foreach box $obstacles {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return 0 }
    }
    return 1
}

proc grid_sites {pitch} {
    global core_lx core_ly core_ux core_uy
    set columns [expr {int(($core_ux - $core_lx) / $pitch)}]
    set rows    [expr {int(($core_uy - $core_ly) / $pitch)}]
    set margin_x [expr {($core_ux - $core_lx - ($columns - 1) * $pitch) / 2}]
    set margin_y [expr {($core_uy - $core_ly - ($rows - 1) * $pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_lx + $margin_x + $column * $pitch}]
            set y [expr {$core_ly + $margin_y + $row * $pitch}]
            if {[open_site $x $y]} { lappend sites [list $x $y] }
        }
    }
    return $sites
}

set best {}
for {set pitch 100.0} {$pitch <= 400.0} {set pitch [expr {$pitch + 1.0}]} {
    set sites [grid_sites $pitch]
    if {![llength $best] || abs([llength $sites] - $spare_clusters) < abs([llength [lindex $best 1]] - $spare_clusters)} {
        set best [list $pitch $sites]
    }
}
lassign $best spare_pitch spare_sites

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The cells of a cluster stand side by side on one row, with every input on one of the cluster's tie cells
# and every output open. All but the flop are kept from repair. A flop kept so would stop the tree builder, and
# with its clock tied it lies on no timed path that repair could touch.
proc add_cell {name master x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus PLACED
    return $inst
}

set index 0
foreach site $spare_sites {
    lassign $site x y
    set x [expr {$core_lx + floor(($x - $core_lx) / $site_width) * $site_width}]
    set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]

    set next_x $x
    set kept {}
    set ties 0
    set tied $tie_fanout
    foreach {type master pins} $spare_cells {
        set inst [add_cell spare_${index}_$type $master $next_x $y]
        set next_x [expr {$next_x + [[$inst getMaster] getWidth] / double($dbu)}]
        if {$type ne "flop"} { lappend kept $inst }
        if {$tied + [llength $pins] > $tie_fanout} {
            set tie [add_cell spare_${index}_tie_$ties $tie_cell $next_x $y]
            set next_x [expr {$next_x + [[$tie getMaster] getWidth] / double($dbu)}]
            set low [odb::dbNet_create $block spare_${index}_low_$ties]
            [$tie findITerm $tie_pin] connect $low
            lappend kept $tie $low
            incr ties
            set tied 0
        }
        foreach pin $pins { [$inst findITerm $pin] connect $low }
        incr tied [llength $pins]
    }
    foreach object $kept { $object setDoNotTouch 1 }
    incr index
}
global_connect

puts [format "Spare cells: %d clusters of %d cells on a %.0f um grid" $index [expr {$ties + [llength $spare_cells] / 3}] $spare_pitch]
