# Core power grid

source [file join [file dirname [info script]] setup.tcl]

# supplies of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring on the two top metals, fed by the four core supply pairs, with vertical
# TopMetal1 and horizontal TopMetal2 straps over the core and Metal1 rails in the rows.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 10.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross
# every one of them and climb to the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
define_pdn_grid -name sram_grid -macro -instances $srams -halo 5.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The ring reaches the east and west pads through the generator's own pad straps, but
# none reach the north and south pads: there a vertical strap on either top metal would
# cross the pad ring's rail of the other net. Each north or south VDD pad therefore
# gets TopMetal2 straps from the VDD ring, which lies outermost, to the pad's own
# TopMetal2 rail. Each VSS pad gets TopMetal1 straps from the VSS ring to the pad's
# TopMetal1 rail, which lies on the core side of the VDD rail, with vias onto the
# ring. Straps are 10 um wide like the ring and keep clear of other shapes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width [expr {10 * $dbu}]
set strap_space [expr {5 * $dbu}]
set clearance [expr {3 * $dbu}]

proc ring_side {net layer side} {
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
            if {[[$wire getTechLayer] getName] ne $layer} continue
            if {[$wire getDY] > [$wire getDX]} continue
            if {$side eq "north" && [$wire yMin] > [$::core yMax]} { return $wire }
            if {$side eq "south" && [$wire yMax] < [$::core yMin]} { return $wire }
        }
    }
    error "pdn: no $side ring segment of $net on $layer"
}

proc corner_via {net} {
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
            set via [$wire getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"
                && [[$via getTopLayer] getName] eq "TopMetal2"} {
                return [list $swire $via]
            }
        }
    }
    error "pdn: no TopMetal1 to TopMetal2 ring via on $net"
}

# shapes on a layer that overlap a band, widened by the clearance: every other net's,
# and the net's own straps, whose vias a new strap must not meet
proc blocked_spans {net layer y0 y1} {
    set spans {}
    foreach other {VDD VSS IOVDD IOVSS} {
        foreach swire [[$::block findNet $other] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                if {$other eq $net && [$wire getWireShapeType] eq "RING"} continue
                if {[$wire yMax] < $y0 || [$wire yMin] > $y1} continue
                lappend spans [list [expr {[$wire xMin] - $::clearance}] [expr {[$wire xMax] + $::clearance}]]
            }
        }
    }
    return $spans
}

# the pad's rail of a pin on a layer: the wide shape nearest the core side of the pad
proc pad_rail {inst pin layer} {
    set best ""
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
            if {[$shape getDX] < 60000} continue
            if {$best eq "" || [$shape yMin] > [$best yMin]} {
                set best $shape
            }
        }
    }
    if {$best eq ""} {
        error "pdn: [$inst getName] has no $layer rail on $pin"
    }
    set rect [odb::Rect]
    $rect init [$best xMin] [$best yMin] [$best xMax] [$best yMax]
    [$inst getTransform] apply $rect
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set pad_straps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { lassign {VDD vdd TopMetal2} net pin layer }
        sg13g2_IOPadVss { lassign {VSS vss TopMetal1} net pin layer }
        default { continue }
    }
    set box [$inst getBBox]
    if {[$box yMin] >= [$core yMax]} {
        set side north
    } elseif {[$box yMax] <= [$core yMin]} {
        set side south
    } else {
        continue
    }
    set ring [ring_side $net TopMetal2 $side]
    lassign [pad_rail $inst $pin $layer] rail_x0 rail_y0 rail_x1 rail_y1
    # from the ring's far edge to the middle of the pad's rail
    set rail_middle [expr {($rail_y0 + $rail_y1) / 2}]
    if {$side eq "north"} {
        set y0 [$ring yMin]
        set y1 $rail_middle
    } else {
        set y0 $rail_middle
        set y1 [$ring yMax]
    }
    set blocked [blocked_spans $net $layer $y0 $y1]
    set layer_object [$tech findLayer $layer]
    lassign [corner_via $net] swire via
    set x [expr {$rail_x0 + $strap_space}]
    while {$x + $strap_width <= $rail_x1 - $strap_space} {
        set free 1
        foreach span $blocked {
            lassign $span b0 b1
            if {$x < $b1 && $x + $strap_width > $b0} {
                set free 0
                set x $b1
                break
            }
        }
        if {!$free} continue
        odb::dbSBox_create $swire $layer_object $x $y0 [expr {$x + $strap_width}] $y1 STRIPE
        if {$layer eq "TopMetal1"} {
            odb::dbSBox_create $swire $via [expr {$x + $strap_width / 2}] \
                [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
        }
        incr pad_straps
        set x [expr {$x + $strap_width + $strap_space}]
    }
}
puts "pdn: $pad_straps straps to the north and south core supply pads"
if {$pad_straps < 8} {
    error "pdn: too few straps reach the north and south core supply pads"
}

write_db $::env(FLOW_OUTPUT)
