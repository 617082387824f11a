# Extracted parasitics for every scene of a corner
#
# read_spef -corner C gives the file to the scene named C alone. In a session that
# loads both corners, that is capture mode's scene, and the func_C and shift_C scenes
# keep whatever wires they had before, none at all on a database just read. So each
# read_spef -corner C is repeated for every scene of corner C.

if {$::env(FLOW_SESSION) ne "per_scene"} {
    error "session: FLOW_SESSION is per_scene or unset, not $::env(FLOW_SESSION)"
}

if {[info commands read_spef_scene] eq ""} {
    rename read_spef read_spef_scene
}

proc read_spef {args} {
    set at [lsearch -exact $args -corner]
    if {$at < 0} {
        return [uplevel 1 [list read_spef_scene {*}$args]]
    }
    set corner [lindex $args $at+1]
    set scenes [lsearch -all -inline -regexp [lmap scene [sta::scenes] { $scene name }] "^(\\w+_)?$corner\$"]
    if {![llength $scenes]} {
        error "session: no scene of corner $corner"
    }
    foreach scene $scenes {
        uplevel 1 [list read_spef_scene {*}[lreplace $args $at+1 $at+1 $scene]]
    }
}
