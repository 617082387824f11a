# Hold cells' area as a share of the cell area, with those into the SRAM inputs on a line of their own
#
# Inputs by environment: FLOW_INPUT (database), HOLD_AREA_REPORT (report file) and the
# limit HOLD_AREA_MAX_PCT (default 8). With HOLD_AREA_PAD_MARGIN set, hold is first
# repaired again in functional mode at that margin (ns), which makes a real over-padded
# layout for the check to refuse.

set ::env(FLOW_CORNERS) "slow fast"
set ::env(FLOW_SDC) [file join [file dirname [info script]] .. constraints func.sdc]
source [file join [file dirname [info script]] .. flow setup.tcl]

set max_pct [expr {[info exists ::env(HOLD_AREA_MAX_PCT)] ? $::env(HOLD_AREA_MAX_PCT) : 8.0}]

if {[info exists ::env(HOLD_AREA_PAD_MARGIN)]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_AREA_PAD_MARGIN) -max_buffer_percent 100
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

# A hold cell is one that hold repair put in (named hold*) or any delay cell, which
# repair also makes of a buffer it resizes for hold.
proc is_hold {inst} {
    expr {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Does the cell feed an SRAM pin, directly or through further hold cells?
proc feeds_sram {inst} {
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[[$next getMaster] isBlock]} {
                    return 1
                }
                if {[is_hold $next]} {
                    lappend queue $next
                }
            }
        }
    }
    return 0
}

set cell_area 0.0
set cells 0
set sram_area 0.0
set sram_cells 0
set other_area 0.0
set other_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $inst]}]
    incr cells
    if {![is_hold $inst]} continue
    if {[feeds_sram $inst]} {
        set sram_area [expr {$sram_area + [area $inst]}]
        incr sram_cells
    } else {
        set other_area [expr {$other_area + [area $inst]}]
        incr other_cells
    }
}
if {$cells == 0} {
    error "hold_area: no standard cell in [$block getName]"
}

set hold_area [expr {$sram_area + $other_area}]
set share [expr {100.0 * $hold_area / $cell_area}]
set out [open $::env(HOLD_AREA_REPORT) w]
foreach line [list \
    [format "%-26s %8s %12s %8s" "" cells "area um2" "share %"] \
    [format "%-26s %8d %12.1f %8.2f" "hold cells into SRAM pins" $sram_cells $sram_area [expr {100.0 * $sram_area / $cell_area}]] \
    [format "%-26s %8d %12.1f %8.2f" "other hold cells" $other_cells $other_area [expr {100.0 * $other_area / $cell_area}]] \
    [format "%-26s %8d %12.1f %8.2f" "all hold cells" [expr {$sram_cells + $other_cells}] $hold_area $share] \
    [format "%-26s %8d %12.1f" "standard cells, no fill" $cells $cell_area] \
    [format "limit %s%% of the cell area" $max_pct]] {
    puts $out $line
    puts $line
}
if {$share > $max_pct} {
    puts $out [format "FAIL hold cells take %.2f%% of the cell area, over %s%%" $share $max_pct]
    close $out
    error [format "hold_area: %.2f%% is over %s%%" $share $max_pct]
}
close $out
puts "hold_area: PASS"
