# Stops the flow on an unconstrained endpoint, an illegal placement or an unconnected supply

source [file join [file dirname [info script]] setup.tcl]

set reports $::env(FLOW_REPORTS)
set failures {}

check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set text [string trim [read [open $reports/unconstrained.rpt]]]
if {$text ne ""} {
    lappend failures "unconstrained endpoints, see $reports/unconstrained.rpt"
}

# macros inside the core, clear of each other, never turned by 90 degrees
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "[$inst getName] is turned [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    lappend failures "placement: $message"
}
# The core supplies enter through their pads, not through ports.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $reports/grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures]} {
    error "checks failed:\n[join $failures \n]"
}
puts "checks: constraints, macros, placement and supplies pass"
