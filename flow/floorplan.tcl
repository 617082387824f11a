# Die, core, rows and pad ring

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die and core are frozen with the RTL. The starting utilization is measured
# against them.
set die_side $::env(DIE_SIDE)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set site_width 0.48
set row_height 3.78
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: a core of $core_width x $core_height um is off the site and row grid"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pad order along each side, south and north from west to east, west and east from
# south to north. Supply pads go by their kind, with the core pair mid-side.
set pad_order {
    IO_SOUTH {clk rst_n test_clk test_mode scan_en tck tms tdi VDD VSS tdo trst_n
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] IOVDD IOVSS
              scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    IO_WEST  {sample_clk sample_i[0] sample_i[1] sample_q[0] sample_q[1] VDD VSS
              sample_sync sample_rst_n IOVDD IOVSS fe_enable}
    IO_EAST  {host_clk host_rst_n host_rx_valid host_rx_data[0] host_rx_data[1]
              host_rx_data[2] host_rx_data[3] host_rx_ready host_tx_ready VDD VSS
              host_tx_valid host_tx_data[0] host_tx_data[1] host_tx_data[2] host_tx_data[3]
              host_tx_data[4] host_tx_data[5] host_tx_data[6] host_tx_data[7] IOVDD IOVSS}
    IO_NORTH {scan_in[0] scan_in[1] scan_in[2] VDD VSS scan_in[3] scan_in[4]
              IOVDD IOVSS scan_in[5] scan_in[6] scan_in[7]}
}

# Ring from the die edge inwards: seal ring and bond pads (140 um), pads (180 um),
# then at least 60 um for the core ring. The longest side must also hold its pads
# 80 um wide with 5 um of filler between them.
set io_offset 140.0
set pad_depth 180.0
set ring_space 60.0
set pad_width 80.0
set pad_space 5.0
set most_pads [tcl::mathfunc::max {*}[lmap {row names} $pad_order { llength $names }]]
set margin [expr {$io_offset + $pad_depth + $ring_space}]
set core_limited [expr {ceil(max($core_width, $core_height) + 2 * $margin)}]
set pad_limited [expr {ceil(2 * ($io_offset + $pad_depth) + $most_pads * $pad_width + ($most_pads + 1) * $pad_space)}]
if {$die_side < max($core_limited, $pad_limited)} {
    error "floorplan: a die of $die_side um is below the $core_limited um that the core needs or the $pad_limited um of the pads"
}
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
puts [format "floorplan: die %.0f um a side (%.0f needed by the core, %.0f by the pads)" $die_side $core_limited $pad_limited]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cells' own grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset

# signal pads by the port on their pad pin, supply pads by master
set pad_of_port {}
set supply_pads {VDD {} VSS {} IOVDD {} IOVSS {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
        dict lappend supply_pads [string toupper $kind] $inst
    } elseif {[string match sg13g2_IOPad* $master]} {
        set net [[$inst findITerm pad] getNet]
        foreach bterm [$net getBTerms] {
            dict set pad_of_port [$bterm getName] $inst
        }
    }
}
# even spacing leaves a filler between every two pads, supply pads included
set side_start [expr {$io_offset + $pad_depth}]
set side_length [expr {$die_side - 2 * $side_start}]
dict for {row names} $pad_order {
    set count [llength $names]
    set gap [expr {($side_length - $count * $pad_width) / ($count + 1)}]
    if {$gap < 1.0} {
        error "floorplan: $count pads do not fit the $row side of $side_length um"
    }
    set index 0
    foreach name $names {
        if {[dict exists $supply_pads $name]} {
            # a supply pad whose name tells its side goes there, others in turn
            set side [string tolower [string range $row 3 end]]
            set candidates [dict get $supply_pads $name]
            set pick [lsearch -glob -inline [lmap pad $candidates {$pad getName}] *$side*]
            set inst [lindex $candidates [expr {$pick eq "" ? 0 : [lsearch [lmap pad $candidates {$pad getName}] $pick]}]]
            dict set supply_pads $name [lsearch -all -inline -not -exact $candidates $inst]
        } elseif {[dict exists $pad_of_port $name]} {
            set inst [dict get $pad_of_port $name]
        } else {
            error "floorplan: no pad found for $name"
        }
        set location [expr {floor($side_start + $gap * ($index + 1) + $pad_width * $index)}]
        place_pad -row $row -location $location [$inst getName]
        incr index
    }
}
dict for {kind rest} $supply_pads {
    if {[llength $rest]} {
        error "floorplan: [llength $rest] $kind pads have no side"
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# a 70 um bond pad outside each pad, and the chip ports on them
set pads [lmap cell [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] { get_full_name $cell }]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows
place_io_terminals [get_pins -of_objects [get_cells -filter "ref_name == bondpad_70x70" *] -filter "name == pad"]

# The bond pads' metal runs from Metal2 to TopMetal2, and the ports landed on the top
# metal. They go to Metal5 over the same square, since no signal may lie above Metal5.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin $metal5 {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

write_db $::env(FLOW_OUTPUT)
