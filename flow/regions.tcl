# Unit regions for global placement, drawn from the pads and SRAMs that each unit talks to.
# They steer global placement only: the stage removes them again before it writes its
# database, so that repair and legalization later may put new cells beside any unit.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {20 * $dbu}]

proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "regions: no instance $name"
    }
    return [$inst getBBox]
}

proc centre_y {name} {
    set box [box_of $name]
    expr {([$box yMin] + [$box yMax]) / 2}
}

proc centre_x {name} {
    set box [box_of $name]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# Each region gets the standard cells whose names start with one of the prefixes.
proc unit_region {name boxes prefixes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {int($value)} }]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        set inst_name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions: no cell for $name"
    }
    set area 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    puts [format "regions: %s, %d cells in %.0f um2" $name $count [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]]
}

# Fit engine, its SRAM wrappers and their collars in the band between the north row
# and the middle row, whose pins all face the band
set band_bottom 0
foreach sram {u_core.u_ref_mem4.u_macro u_core.u_state_mem.u_macro} {
    set band_bottom [expr {max($band_bottom, [[box_of $sram] yMax] + $halo)}]
}
set band_top [[box_of u_core.u_ref_mem0.u_macro] yMin]
foreach lane {1 2 3} {
    set band_top [expr {min($band_top, [[box_of u_core.u_ref_mem$lane.u_macro] yMin])}]
}
set band_top [expr {$band_top - $halo}]
if {$::env(UNIT_REGIONS) eq "dataflow"} {
    set fit_prefixes {u_core.u_fit_engine. u_core.u_bist_collar_state. u_core.u_state_mem.}
    foreach lane {0 1 2 3 4} {
        lappend fit_prefixes u_core.u_bist_collar_ref$lane. u_core.u_ref_mem$lane.
    }
    unit_region fit_band [list [list [$core xMin] $band_bottom [$core xMax] $band_top]] $fit_prefixes
} else {
    # The fit engine alone in a block of FIT_WIDTH um in the middle of the band, so that
    # no path inside it spans the die. The SRAM wrappers and collars stay free to sit
    # at their SRAMs' pins.
    set fit_width [expr {$::env(FIT_WIDTH) * $dbu}]
    set fit_left [expr {([$core xMin] + [$core xMax] - $fit_width) / 2}]
    set fit_right [expr {$fit_left + $fit_width}]
    unit_region fit_block [list [list $fit_left $band_bottom $fit_right $band_top]] {u_core.u_fit_engine.}

    # The packet parser and builder in the band's east end, between the fit engine's
    # results and the host pads
    unit_region host_interface [list [list [expr {$fit_right + $halo}] $band_bottom [$core xMax] $band_top]] \
        {u_core.u_packet_parser. u_core.u_packet_builder.}

    # The channels spilled into the band's west end and were split across the die. A soft
    # blockage keeps them in the south half, below a strip left for the SRAM collars.
    set collar_strip [expr {80 * $dbu}]
    set west_end [odb::dbBlockage_create $block [$core xMin] $band_bottom [expr {$fit_left - $halo}] \
        [expr {$band_top - $collar_strip}]]
    $west_end setSoft
}

# Sample port on the west edge, beside its clock and data pads
set strip [expr {120 * $dbu}]
set sample_low [centre_y u_pad_sample_clk.u_cell]
set sample_high [centre_y u_pad_sample_q_1.u_cell]
unit_region sample_port [list [list [$core xMin] [expr {max($sample_low, [$core yMin])}] \
    [expr {[$core xMin] + $strip}] $sample_high]] {u_core.u_sample_port.}

# TAP and the scan phase counter on the south edge, beside the TAP pads
set tap_left [centre_x u_pad_tck.u_cell]
set tap_right [centre_x u_pad_trst_n.u_cell]
set tap_height [expr {80 * $dbu}]
unit_region test_access [list [list $tap_left [$core yMin] $tap_right [expr {[$core yMin] + $tap_height}]]] \
    {u_core.u_tap_controller. u_core.u_shift_phase.}

# Host receiver and transmitter on the east edge, beside the host pads, around the
# outbound FIFO's SRAM and below the fit band
set out_box [box_of u_core.u_out_mem.u_macro]
set host_left [expr {[$core xMax] - $strip}]
set host_low [expr {max([centre_y u_pad_host_clk.u_cell], [$core yMin])}]
set host_high [expr {min([centre_y u_pad_host_tx_data_7.u_cell], $band_bottom)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] + $halo > $host_left && [$box yMin] > [$out_box yMax]} {
        set host_high [expr {min($host_high, [$box yMin] - $halo)}]
    }
}
set host_boxes [list [list $host_left $host_low [$core xMax] [expr {[$out_box yMin] - $halo}]] \
                     [list $host_left [expr {[$out_box yMax] + $halo}] [$core xMax] $host_high]]
unit_region host [lrange $host_boxes 0 0] {u_core.u_host_rx.}
unit_region host_tx [lrange $host_boxes 1 1] {u_core.u_host_tx.}

# No region may overlap another, or an SRAM with its halo.
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
for {set first 0} {$first < [llength $boxes]} {incr first} {
    lassign [lindex $boxes $first] name0 ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $second] name1 bx0 by0 bx1 by1
        if {$name0 eq $name1 || ([string match *u_macro $name0] && [string match *u_macro $name1])} continue
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "regions: $name0 overlaps $name1"
        }
    }
}
