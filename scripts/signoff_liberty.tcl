# Sign-off's Liberty in a flow session

# Sign-off reads the standard cells from the platform's copy of their Liberty, and the
# pads and SRAMs from the kit. The stages read the kit's cells, so the files that
# setup.tcl and modes.tcl name are swapped before they reach the timer.
proc signoff_liberty {path} {
    if {[regexp {/sg13g2_stdcell/lib/(sg13g2_stdcell_\w+\.lib)$} $path -> name]} {
        return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$name
    }
    return $path
}

set liberty_files {}
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    set path [signoff_liberty [lindex $args end]]
    set at [lsearch -exact $args -corner]
    dict lappend ::liberty_files [expr {$at < 0 ? "slow" : [lindex $args $at+1]}] $path
    uplevel 1 [list read_kit_liberty {*}[lrange $args 0 end-1] $path]
}

rename define_scene define_kit_scene
proc define_scene {args} {
    set at [lsearch -exact $args -liberty]
    if {$at >= 0} {
        lset args $at+1 [lmap path [lindex $args $at+1] { signoff_liberty $path }]
    }
    uplevel 1 [list define_kit_scene {*}$args]
}
