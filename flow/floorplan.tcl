# ==============================================================================
# floorplan.tcl: outline, macro columns and pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $fifo_lef
read_lef $table_lef
read_liberty $cell_lib
read_liberty $fifo_lib
read_liberty $table_lib
read_verilog $results_dir/1_synth.v
link_design gva
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers go, since placement and repair build their own trees from the real distances.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend synthesis_buffers $inst
    }
}
puts "Removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}

# The macros' tied pins (bit masks, delay selects, idle BIST inputs) get a tie cell each, so no tie net needs buffers.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ------------------------------------------------------------------------------
# Macros by master and instance name
# ------------------------------------------------------------------------------

set db [ord::get_db]
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
        if {$twin ne "NULL"} { set master $twin }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$inst getName]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $fifo_master && [regexp {g_port\\?\[(\d+)\\?\].*u_fifo.*u_ram} $name -> port]} {
        set fifo($port) $inst
    } elseif {[$master getName] eq $table_master
              && [regexp {u_engine.*(u_match_ram[01]|u_ctx_ram_lo|u_ctx_ram_hi|u_bitmap_ram[0-3])} $name -> role]} {
        set table($role) $inst
    } else {
        error "macro $name ([$master getName]) has no place in the floorplan"
    }
}
if {[array size fifo] != 8 || [array size table] != 8} {
    error "expected 8 payload FIFO and 8 table macros, found [array size fifo] and [array size table]"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze (RTL of commit 325f36a). It was derived once from that netlist: its
# cells with scan flops in place of plain ones measure 1,272,615 um2, the 16 macros 1,950,645 um2, and a
# growth of 1.20 for placement repair, the clock tree and hold repair gives 1,527,138 um2 of cells. At 54%
# utilization the core needs 6,440,812 um2, which at 2:1 (long side north-south) and rounded up to whole
# sites and rows is 3,739 sites by 950 rows, 1,794.72 x 3,591.00 um. The netlist's measured figures are
# printed below for comparison, and a netlist that has grown out of the outline stops the stage.
set layout_growth      1.20
set target_utilization 0.54
set core_sites         3739
set core_rows          950

set planned_cell_area [expr {$cell_area * $layout_growth}]
set needed_area [expr {($macro_area + $planned_cell_area) / $target_utilization}]
if {$needed_area > 1.02 * $core_sites * $site_width * $core_rows * $row_height} {
    error [format "the netlist needs %.0f um2 of core at %.0f%%, more than the frozen outline gives" \
               $needed_area [expr {100 * $target_utilization}]]
}

# Margins of whole track pitches (0.48 across, 0.42 up) and whole rows keep tracks and rows on the cells' grid.
set margin_x 10.08
set margin_y 11.34

set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_w + 2 * $margin_x}] [expr {$core_h + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]
set die      [$block getDieArea]
set die_w    [expr {[$die dx] / double($dbu)}]
set die_h    [expr {[$die dy] / double($dbu)}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, macros %.0f um2, cells with scan %.0f um2, planned %.0f um2" \
          [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_w $die_h $macro_area $cell_area $planned_cell_area]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# The cells' pins lie on a 0.48 by 0.42 grid, which the kit's layer pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# Positions are rounded down, so channels only grow: across onto the site grid, and up the core onto the
# middles of the gaps between Metal5 straps. A macro edge under a strap left the gcells at its corners with
# neither Metal5 nor the Metal3 tracks that the macro covers, and global routing overflowed there. Every
# macro's height leaves its other edge in a gap too.
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc place_ram {inst x y orient} {
    global core_lx core_ly site_width m5_pitch
    set x [snap $x $core_lx $site_width]
    set y [snap $y $core_ly [expr {$m5_pitch / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $y
}

set fifo_w    [expr {[[$fifo(0) getMaster] getWidth] / double($dbu)}]
set fifo_h    [expr {[[$fifo(0) getMaster] getHeight] / double($dbu)}]
set table_w   [expr {[[$table(u_match_ram0) getMaster] getWidth] / double($dbu)}]
set table_h   [expr {[[$table(u_match_ram0) getMaster] getHeight] / double($dbu)}]

# The tables stand one halo off the east edge, so that wires from the east ends of their channels can pass
# them there. Flush with the edge, those of the context pair took the die margin and overflowed global
# routing at the corners of the macro that faces the middle.
set table_east_gap $macro_halo
set central_column [expr {$core_ux - $core_lx - $fifo_w - $table_w - 2 * $macro_halo - $table_east_gap}]
if {$central_column < 120.0} {
    error [format "central column of %.1f um is too narrow for the FIFO read bus" $central_column]
}

# The clock pin sits midway between the two Metal5 straps nearest the die's centre line.
set strap_step  [expr {$m5_pitch / 2}]
set strap_first [expr {$core_ly + $m5_pitch / 4}]
set clock_y     [expr {$strap_first + (floor(($die_h / 2 - $strap_first) / $strap_step) + 0.5) * $strap_step}]

# Payload FIFOs at the west edge, ports 0 to 7 from north to south, in pairs that face a shared channel.
# The gap between pairs 1 and 2 is wider, for the clock trunk from the west pin, and centred on it. Each
# spacing is widened to a whole number of strap steps with the macro's height, so every macro lands on
# the strap grid without rounding.
proc strap_spacing {least} {
    global fifo_h strap_step
    expr {$strap_step * ceil(($least + $fifo_h) / $strap_step - 1e-6) - $fifo_h}
}
set fifo_channel   [strap_spacing 330.0]
set fifo_pair_gap  [strap_spacing [expr {2 * $macro_halo}]]
set clock_gap      [strap_spacing 80.0]
set fifo_pair_h    [expr {2 * $fifo_h + $fifo_channel}]
set fifo_top       [expr {$clock_y + $strap_step * round($clock_gap / 2 / $strap_step) + 2 * $fifo_pair_h + $fifo_pair_gap}]
puts [format "FIFO channels %.2f um, pair gaps %.2f um, clock gap %.2f um" $fifo_channel $fifo_pair_gap $clock_gap]

set y $fifo_top
for {set pair 0} {$pair < 4} {incr pair} {
    set upper [expr {2 * $pair}]
    set lower [expr {2 * $pair + 1}]
    set upper_y [place_ram $fifo($upper) $core_lx [expr {$y - $fifo_h}] R0]
    set lower_y [place_ram $fifo($lower) $core_lx [expr {$upper_y - $fifo_channel - $fifo_h}] MX]
    set channel_top($pair)    $upper_y
    set channel_bottom($pair) [expr {$lower_y + $fifo_h}]
    set y [expr {$lower_y - ($pair == 1 ? $clock_gap : $fifo_pair_gap)}]
}

# Each FIFO macro's read registers stay in a band beside its pin edge, outside the halo. Placement that
# swells cells where routes crowd otherwise drew them up to 900 um along the column, and their clock group
# then needed more than the eight upper buffers that one tap can drive.
set fifo_band 24.0

for {set port 0} {$port < 8} {incr port} {
    set box [$fifo($port) getBBox]
    if {[$fifo($port) getOrient] eq "R0"} {
        set band_top    [expr {[$box yMin] / double($dbu) - $macro_halo}]
        set band_bottom [expr {$band_top - $fifo_band}]
    } else {
        set band_bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
        set band_top    [expr {$band_bottom + $fifo_band}]
    }
    set region [odb::dbRegion_create $block fifo_read_band_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [expr {int($band_bottom * $dbu)}] [$box xMax] [expr {int($band_top * $dbu)}]
    set group [odb::dbGroup_create $region fifo_read_registers_$port]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isSequential] && [regexp "^g_port\\\[$port\\\]\\.u_fifo\\.u_ram\\.\[ab\]_read_data\\\[" $name]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 64} { error "found $members read registers for FIFO macro $port" }
}

# The clock gap holds a strip of rows between two macros, whose cells could only be wired across the macros
# or through the gap's mouth. It is kept free of cells.
set gap_lower [$fifo(4) getBBox]
set gap_upper [$fifo(3) getBBox]
odb::dbBlockage_create $block [$core xMin] [$gap_lower yMax] \
    [expr {[$gap_lower xMax] + int($macro_halo * $dbu)}] [$gap_upper yMin]

# Engine tables at the east edge in two groups: the match and context pairs near the north edge, the bitmap
# pairs at the south edge. Between the columns only the central column carries upright wires past a macro, so
# the engine, arbiter, queues and packer share the open middle of the east half, and only the traffic of the
# tables and of the outer FIFO pairs passes the two groups.
set table_channel  140.0
set table_pair_gap [expr {2 * $macro_halo}]
set table_pair_h   [expr {2 * $table_h + $table_channel}]
set table_group_h  [expr {2 * $table_pair_h + $table_pair_gap}]
set table_x        [expr {$core_ux - $table_w - $table_east_gap}]

# The macro of each group next to the open middle turns its pins to the middle rather than to its channel.
# Its wires then leave along the whole macro edge, instead of climbing the central column to the channel
# mouth, which took 1,800 nets past the north group and overflowed global routing there.
set facing_middle {u_ctx_ram_hi u_bitmap_ram0}

# A strip north of the tables keeps room for the logic of the north pins.
set north_strip 100.0
set table_groups [list \
    [expr {$core_uy - $north_strip}]          {u_match_ram0 u_match_ram1 u_ctx_ram_lo u_ctx_ram_hi} \
    [expr {$core_ly + $table_group_h + 4 * $row_height}] {u_bitmap_ram0 u_bitmap_ram1 u_bitmap_ram2 u_bitmap_ram3}]

foreach {y group} $table_groups {
    set first 1
    foreach {upper lower} $group {
        set upper_orient [expr {$upper in $facing_middle ? "MX" : "R0"}]
        set lower_orient [expr {$lower in $facing_middle ? "R0" : "MX"}]
        set upper_y [place_ram $table($upper) $table_x [expr {$y - $table_h}] $upper_orient]
        set lower_y [place_ram $table($lower) $table_x [expr {$upper_y - $table_channel - $table_h}] $lower_orient]
        lappend table_channels [list [expr {$lower_y + $table_h}] $upper_y $upper $lower]
        if {$first} { set group_top [expr {$upper_y + $table_h}] }
        set first 0
        set y [expr {$lower_y - $table_pair_gap}]
    }
    lappend table_spans $lower_y $group_top
}
lassign $table_spans north_bottom north_top south_bottom south_top

# The placer fills a table channel with any logic near it, and its mouth then overflows. A soft blockage
# keeps global placement out, so the channel holds the pins' wires and the buffers that repair puts there.
# A band along the middle is left to the read registers of the macros that face the channel, which a region
# keeps beside their data pins: without it the placer drew them towards the engine, up to 360 um from the
# pins. A macro that faces the middle has its band beside its pin edge, outside the halo.
set read_band 24.0

proc read_band_region {name bottom top roles} {
    global block dbu table_x core
    set region [odb::dbRegion_create $block read_band_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($table_x * $dbu)}] [expr {int($bottom * $dbu)}] \
        [$core xMax] [expr {int($top * $dbu)}]
    set group [odb::dbGroup_create $region read_registers_$name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isSequential]
            && [regexp "^u_engine\\.([join $roles |])\\.read_data\\\[" $inst_name]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 64 * [llength $roles]} { error "found $members read registers for the tables $roles" }
}

foreach channel $table_channels {
    lassign $channel bottom top upper lower
    set band_bottom [expr {($bottom + $top - $read_band) / 2}]
    set band_top    [expr {$band_bottom + $read_band}]
    foreach {low high} [list $bottom $band_bottom $band_top $top] {
        set blockage [odb::dbBlockage_create $block [expr {int($table_x * $dbu)}] [expr {int($low * $dbu)}] \
                          [$core xMax] [expr {int($high * $dbu)}]]
        $blockage setSoft
    }
    set inward {}
    foreach role [list $upper $lower] {
        if {$role ni $facing_middle} { lappend inward $role }
    }
    read_band_region ${upper}_pair $band_bottom $band_top $inward
}

foreach role $facing_middle {
    set box [$table($role) getBBox]
    if {[$table($role) getOrient] eq "R0"} {
        set band_top [expr {[$box yMin] / double($dbu) - $macro_halo}]
        read_band_region $role [expr {$band_top - $read_band}] $band_top [list $role]
    } else {
        set band_bottom [expr {[$box yMax] / double($dbu) + $macro_halo}]
        read_band_region $role $band_bottom [expr {$band_bottom + $read_band}] [list $role]
    }
}

# No rows within the halo, so that no cell comes near a macro's edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set pin_edge_keepout 20.0

# The clock enters at the middle of the west edge, in the gap between FIFO pairs 1 and 2. Its pin is on
# Metal5, midway between the two supply straps nearest the centre line, and as wide as the trunk, so the
# double-width trunk leaves it straight. From a Metal3 pin the router had jogged on Metal4 at minimum width.
place_pin -pin_name clk -layer Metal5 -location [list 0 $clock_y] -pin_size {0.72 0.40} -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_hor -location [list 0 [expr {$die_h / 2 - 10.0}]] -force_to_die_boundary

# MAC ports of each FIFO pair enter at that pair's channel.
for {set pair 0} {$pair < 4} {incr pair} {
    set ports [port_names [list "rx[expr {2 * $pair}]_*" "rx[expr {2 * $pair + 1}]_*"]]
    set region [format "left:%.2f-%.2f" [expr {$channel_bottom($pair) + $pin_edge_keepout}] \
                    [expr {$channel_top($pair) - $pin_edge_keepout}]]
    set_io_pin_constraint -pin_names $ports -region $region
}

# Payload and descriptor streams leave at the east edge between the table groups, where the packer sits.
set stream_pin_span 800.0
set stream_pin_mid  [expr {($south_top + $north_bottom) / 2}]
set_io_pin_constraint -pin_names [port_names {pay_* desc_*}] \
    -region [format "right:%.2f-%.2f" [expr {$stream_pin_mid - $stream_pin_span / 2}] [expr {$stream_pin_mid + $stream_pin_span / 2}]]

# AXI4-Lite, its clock and reset, and the test ports enter at the north edge, over the register file.
set_io_pin_constraint -pin_names [port_names {axil_* clk_axil rst_axil_n test_mode scan_en scan_in* scan_out* mbist_*}] \
    -region [format "top:%.2f-%.2f" [expr {$core_lx + $fifo_w + $macro_halo}] [expr {$core_ux - $pin_edge_keepout}]]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_edge_keepout

save_stage 2_1_floorplan
