# Static drop on VDD and VSS in each scan shift phase, fed only at the core supply pads

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
foreach name {SHIFT_IR_DB SHIFT_IR_LAYOUT SHIFT_IR_ACTIVITY SHIFT_IR_WORK SHIFT_IR_REPORT} {
    if {![info exists ::env($name)]} {
        error "shift_ir: $name is not set"
    }
}
set activity $::env(SHIFT_IR_ACTIVITY)
set work $::env(SHIFT_IR_WORK)
set runs [setting SHIFT_IR_RUNS {phase0 phase1 phase2 phase3}]
set limit_pct [setting SHIFT_IR_LIMIT_PCT 2.0]

# corner: Liberty suffixes of the cells, pads and SRAMs, and the core supply
set corners {
    typical {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.2}
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.08}
}
set corner [setting SHIFT_IR_CORNER typical]
if {![dict exists $corners $corner]} {
    error "shift_ir: SHIFT_IR_CORNER is $corner, not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner pad_corner sram_corner supply
file mkdir $work

set report [open $::env(SHIFT_IR_REPORT) w]
set failures {}
proc say {text} {
    puts $::report $text
    flush $::report
    puts $text
}
proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}

# Whatever stops the script from here on is written to the report as a failure.
proc stop {text} {
    say "FAIL shift IR: $text"
    close $::report
    error "shift_ir: $text"
}

# inputs, and the pin count that each activity file must annotate
set summary_file [file join $activity activity.txt]
foreach path [concat [list $::env(SHIFT_IR_DB) $summary_file] [lmap run $runs { file join $activity $run.saif }]] {
    if {![file exists $path]} {
        stop "no $path"
    }
}
set handle [open $summary_file]
set summary [read $handle]
close $handle
if {![regexp {(\d+) pins annotated} $summary -> expected_pins]} {
    stop "$summary_file gives no pin count"
}

# one corner, shift mode
set_thread_count [setting FLOW_THREADS 4]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach kind {1024x32 256x48 256x32 512x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(SHIFT_IR_DB)
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]

# The clocks are deleted again so that every clock pin takes its toggles from the
# simulation. With clocks, power analysis derives a gated clock from its gate's enable
# duty, and group g's enable is high in the cycle before its edge, so each group's tree
# would be counted in the phase before its own.
delete_generated_clock -all
delete_clock -all
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    stop "[$block getName] has no routed wires"
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
say "Shift IR drop of [$block getName] from $::env(SHIFT_IR_LAYOUT), $corner corner, supply $supply V, limit $limit_pct% per rail"

# Pad ring cells, whose own current stays out of the core grid, and fill cells, which
# draw none, are left out of the worst pin.
set ring_types {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER PAD_AREAIO COVER COVER_BUMP}
set ring_cells {}
set skipped_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $ring_types} {
        dict set ring_cells [$inst getName] 1
        dict set skipped_pins [$inst getName] 1
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        dict set skipped_pins [$inst getName] 1
    }
}

# Supply pads and their feed points
#
# A pad feeds the core where a wire of its net lands on the pad ring's rail of that net
# (its own pin, or the rail of a pad ring cell joined to it), no further from the pad
# than the pad is wide. The rail between the pad and the landing is not modelled.
proc box_of {rect transform} {
    set box [odb::Rect]
    $box init [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    if {$transform ne ""} {
        $transform apply $box
    }
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return {}
    }
    list $x0 $y0 $x1 $y1
}
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($ax0 - $bx1, $bx0 - $ax1))}]
    set dy [expr {max(0, max($ay0 - $by1, $by0 - $ay1))}]
    expr {hypot($dx, $dy)}
}

# rail shapes of a net in the pad ring cells within a window: {instance {layer box ...} ...}
proc rail_shapes {net window} {
    set shapes {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::ring_cells [$inst getName]]} continue
        set bbox [$inst getBBox]
        if {![touches [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $window]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL"} continue
                    dict lappend shapes [$inst getName] [$layer getName] [box_of $geometry $transform]
                }
            }
        }
    }
    return $shapes
}

# the pad ring cells joined to a pad through touching rail shapes
proc joined_cells {pad shapes} {
    set reached [list $pad]
    set queue [list $pad]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        dict for {other other_shapes} $shapes {
            if {$other in $reached} continue
            set joined 0
            foreach {layer box} [dict get $shapes $current] {
                foreach {other_layer other_box} $other_shapes {
                    if {$layer eq $other_layer && [touches $box $other_box]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                lappend reached $other
                lappend queue $other
            }
        }
    }
    return $reached
}

# wires and vias of a net within a window: {layers box ...}
proc supply_wires {net window} {
    set wires {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {![touches $box $window]} continue
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$wire getTechLayer] getName]]
            }
            lappend wires $layers $box
        }
    }
    return $wires
}

# SHIFT_IR_PADS may narrow the feed to some of the pads.
set only_pads [setting SHIFT_IR_PADS ""]
set pads {VDD {} VSS {}}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { dict lappend pads VDD $inst }
        sg13g2_IOPadVss { dict lappend pads VSS $inst }
    }
}
say ""
say "Feed points"
set sources {VDD {} VSS {}}
dict for {net list} $pads {
    if {[llength $list] != 4} {
        fail "$net has [llength $list] core supply pads, the floorplan has four"
    }
    foreach inst $list {
        set name [$inst getName]
        if {$only_pads ne "" && $name ni $only_pads} {
            say [format "  %-18s %s left out of the feed by SHIFT_IR_PADS" $name $net]
            continue
        }
        set bbox [$inst getBBox]
        set pad_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        set reach [expr {min([$bbox dx], [$bbox dy])}]
        set window [list [expr {[$bbox xMin] - $reach}] [expr {[$bbox yMin] - $reach}] \
                        [expr {[$bbox xMax] + $reach}] [expr {[$bbox yMax] + $reach}]]
        set shapes [rail_shapes $net $window]
        if {![dict exists $shapes $name]} {
            fail "pad $name has no $net pin"
            continue
        }
        set rail {}
        foreach cell [joined_cells $name $shapes] {
            lappend rail {*}[dict get $shapes $cell]
        }
        set landings {}
        foreach {layers box} [supply_wires $net $window] {
            foreach {layer rail_box} $rail {
                if {$layer ni $layers} continue
                set common [overlap $box $rail_box]
                if {$common eq {} || [gap $common $pad_box] > $reach} continue
                lassign $common x0 y0 x1 y1
                set point [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
                               [expr {min($x1 - $x0, $y1 - $y0) / $dbu}]]
                if {$point ni $landings} {
                    lappend landings $point
                    say [format "  %-18s %s at %.2f %.2f um (%s, %.2f um wide), %.1f um from the pad" \
                             $name $net {*}[lrange $point 0 1] $layer [lindex $point 2] [expr {[gap $common $pad_box] / $dbu}]]
                }
            }
        }
        if {![llength $landings]} {
            fail [format "pad %s: no %s wire lands on its pin or the pad ring rail within %.0f um of it, so it feeds nothing" \
                      $name $net [expr {$reach / $dbu}]]
        }
        foreach point $landings {
            if {$point ni [dict get $sources $net]} {
                dict lappend sources $net $point
            }
        }
    }
}

# one source file per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
dict for {net points} $sources {
    if {![llength $points]} {
        stop "no feed point on $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set out [open [file join $work [string tolower $net].src] w]
    foreach point $points {
        lassign $point x y size
        puts $out [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
    }
    close $out
}
dict for {name _} $ring_cells {
    if {[get_cells -quiet $name] ne ""} {
        set_pdnsim_inst_power -inst $name -power 0.0
    }
}

# Worst pin voltage of a rail over the core's cells and SRAMs: {drop_V instance x y}
proc worst_pin {csv net} {
    set handle [open $csv]
    gets $handle header
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
        close $handle
        stop "$csv: unexpected header $header"
    }
    set worst {}
    set pins 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            close $handle
            stop "$csv: unreadable line $line"
        }
        lassign $fields inst terminal layer x y volts
        if {[dict exists $::skipped_pins $inst]} continue
        if {![string is double -strict $volts]} {
            close $handle
            stop "$csv: unreadable voltage in $line"
        }
        set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
        incr pins
        if {$worst eq {} || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $handle
    if {!$pins} {
        stop "$csv: no core pin"
    }
    return $worst
}

say ""
say [format "%-12s %-4s %9s %10s %8s  %s" activity rail "power mW" "drop mV" "% supply" "worst pin at (um)"]
set worst_pct 0.0
set worst_run ""
foreach run $runs {
    set saif [file join $activity $run.saif]
    with_output_to_variable text { read_saif -scope medll_chip $saif }
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated != $expected_pins} {
        stop "$saif: [string trim $text], where $expected_pins pins were written"
    }
    with_output_to_variable text { report_activity_annotation -report_unannotated }
    set listing 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "Unannotated pins:"} {
            set listing 1
        } elseif {$listing && $line ne "" && ![string match IO_BOND_* $line]} {
            stop "$saif leaves $line without activity"
        }
    }

    # Core power: the total less the pads, whose supply is not the core grid.
    with_output_to_variable text { report_power -digits 4 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
        ![regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> pad]} {
        stop "report_power for $run could not be read"
    }
    set core_mw [expr {($total - $pad) * 1e3}]
    if {$core_mw <= 0} {
        stop "no core power in $run"
    }

    foreach net {VDD VSS} {
        set csv [file join $work ${run}_[string tolower $net].csv]
        file delete -force $csv
        with_output_to_variable text {
            analyze_power_grid -net $net -vsrc [file join $work [string tolower $net].src] -voltage_file $csv
        }
        if {![string match "*All shapes on net $net are connected*" $text]} {
            stop "analyze_power_grid found $net not in one piece"
        }
        if {![regexp {Total power\s*:\s*(\S+) W} $text -> grid_w]} {
            stop "analyze_power_grid on $net for $run printed no total power"
        }
        # the grid's current must be the core power alone
        if {abs($grid_w * 1e3 - $core_mw) > 0.01 * $core_mw} {
            stop [format "%s %s: the grid carries %.3f mW, the core draws %.3f mW" $run $net [expr {$grid_w * 1e3}] $core_mw]
        }
        if {![file exists $csv]} {
            stop "analyze_power_grid wrote no $csv"
        }
        lassign [worst_pin $csv $net] drop inst x y
        set pct [expr {100.0 * $drop / $supply}]
        say [format "%-12s %-4s %9.3f %10.3f %8.3f  %s (%.1f, %.1f)" $run $net $core_mw [expr {$drop * 1e3}] $pct $inst $x $y]
        if {$pct > $worst_pct} {
            set worst_pct $pct
            set worst_run "$run $net"
        }
        if {$pct > $limit_pct} {
            fail [format "drop %s %s: %.2f mV, %.3f%% of %s V, over %s%%" $run $net [expr {$drop * 1e3}] $pct $supply $limit_pct]
        }
    }
}

say ""
if {[llength $failures]} {
    say [format "FAIL shift IR: %d faults, worst drop %.3f%% (%s), limit %s%%, %s corner" [llength $failures] $worst_pct $worst_run $limit_pct $corner]
    close $report
    error "shift_ir: [llength $failures] faults"
}
say [format "PASS shift IR: worst drop %.3f%% (%s), limit %s%%, %s corner" $worst_pct $worst_run $limit_pct $corner]
close $report
