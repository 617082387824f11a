# Spare cells on a grid for later metal-only changes, after scan stitching

source [file join [file dirname [info script]] setup.tcl]

if {![info exists ::env(SPARE_PITCH)] || ![string is double -strict $::env(SPARE_PITCH)] ||
    $::env(SPARE_PITCH) <= 0} {
    error "spares: SPARE_PITCH, the largest grid pitch in um, must be given"
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix spare_
set halo 20.0
set tie_fanout 8

# A cluster in three rows around its grid point: cell kind, count; the flop is the
# scan flop that scan_swap gives the design's flops.
set cluster_rows {
    {sdfrbpq_1 1}
    {mux2_1 1 a21oi_1 1 o21ai_1 1 buf_4 1 inv_1 2}
    {nand2_1 2 nor2_1 2 tielo 4}
}
set row_height 3.78
set site_width 0.48

foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        error "spares: the database already holds spare cells, such as [$inst getName]"
    }
}

# standard cells: row cells of the core, without fill
proc is_standard {master} {
    expr {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]] &&
          ![string match sg13g2_decap* [$master getName]]}
}
set before 0
foreach inst [$block getInsts] {
    if {[is_standard [$inst getMaster]]} {
        incr before
    }
}

# Grid: as many columns and rows as the pitch needs, spread evenly over the core
set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / double($dbu)}]
set cy0 [expr {[$core yMin] / double($dbu)}]
set cx1 [expr {[$core xMax] / double($dbu)}]
set cy1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($cx1 - $cx0) / $::env(SPARE_PITCH)))}]
set rows [expr {int(ceil(($cy1 - $cy0) / $::env(SPARE_PITCH)))}]
set pitch_x [expr {($cx1 - $cx0) / $columns}]
set pitch_y [expr {($cy1 - $cy0) / $rows}]

# orientation of each row by its origin
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# cluster size, for the halo test
set cluster_width 0.0
foreach row $cluster_rows {
    set width 0.0
    foreach {kind count} $row {
        set master [$db findMaster sg13g2_$kind]
        if {$master eq "NULL"} {
            error "spares: no master sg13g2_$kind"
        }
        set width [expr {$width + $count * [$master getWidth] / double($dbu)}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
                           [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
proc clear {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Cells are tied low in turn, a new tie cell of the cluster after every eight pins.
proc tie_low {iterm} {
    global ties tie_net tie_loads tie_fanout
    if {$tie_loads >= $tie_fanout} {
        if {![llength $ties]} {
            error "spares: a cluster has too few tie cells for its inputs"
        }
        set ties [lassign $ties tie]
        set tie_net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_net"]
        [$tie findITerm L_LO] connect $tie_net
        set tie_loads 0
    }
    $iterm connect $tie_net
    incr tie_loads
}

set clusters 0
set spares 0
set tie_count 0
set skipped 0
for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set x [expr {$cx0 + ($c + 0.5) * $pitch_x}]
        set y [expr {$cy0 + ($r + 0.5) * $pitch_y}]
        set x0 [expr {$cx0 + round(($x - $cluster_width / 2 - $cx0) / $site_width) * $site_width}]
        set y0 [expr {$cy0 + round(($y - $cluster_height / 2 - $cy0) / $row_height) * $row_height}]
        if {![clear $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]} {
            incr skipped
            continue
        }
        set name [format "%sr%02dc%02d" $prefix $r $c]
        set orients {}
        for {set line 0} {$line < [llength $cluster_rows]} {incr line} {
            set row_y [expr {round(($y0 + $line * $row_height) * $dbu)}]
            if {![dict exists $row_orients $row_y]} {
                error "spares: no row at [expr {$row_y / double($dbu)}] um for cluster $name"
            }
            lappend orients [dict get $row_orients $row_y]
        }
        set cells {}
        set ties {}
        set line 0
        foreach row $cluster_rows {
            set at $x0
            foreach {kind count} $row {
                set master [$db findMaster sg13g2_$kind]
                for {set k 0} {$k < $count} {incr k} {
                    set inst [odb::dbInst_create $block $master ${name}_${kind}_$k]
                    $inst setOrient [lindex $orients $line]
                    $inst setLocation [expr {round($at * $dbu)}] [expr {round(($y0 + $line * $row_height) * $dbu)}]
                    $inst setPlacementStatus PLACED
                    set at [expr {$at + [$master getWidth] / double($dbu)}]
                    if {$kind in {tielo tiehi}} {
                        lappend ties $inst
                    } else {
                        lappend cells $inst
                    }
                }
            }
            incr line
        }
        set tie_loads $tie_fanout
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    tie_low $iterm
                }
            }
        }
        # ties left over take no load and go again
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        incr clusters
        incr spares [llength $cells]
    }
}
foreach inst [$block getInsts] {
    if {[string match ${prefix}*_tie* [$inst getName]]} {
        incr tie_count
    }
}
if {$spares == 0} {
    error "spares: no grid point clears the SRAMs and their halos, so there are no spare cells"
}

# no input of a spare may float, no tie net may drive more than eight pins
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] > $tie_fanout + 1} {
            error "spares: [[$iterm getNet] getName] drives more than $tie_fanout pins"
        }
    }
}

# dont_touch once wired, since the database refuses to connect a dont_touch cell.
# The clusters stand on legal sites, and FIRM keeps legalization from walking them
# off the grid.
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus FIRM
    }
}
foreach net [$block getNets] {
    if {[string match ${prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set total [expr {$before + $spares + $tie_count}]
puts [format "spares: %d spare cells in %d clusters, %.2f%% of %d standard cells, with %d tie cells" \
    $spares $clusters [expr {100.0 * $spares / $total}] $total $tie_count]
puts [format "spares: grid of %d columns by %d rows, pitch %.2f um in x and %.2f um in y (at most %s um), %d points in SRAM halos" \
    $columns $rows $pitch_x $pitch_y $::env(SPARE_PITCH) $skipped]
write_db $::env(FLOW_OUTPUT)
