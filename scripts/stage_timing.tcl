# Worst setup and hold of every scene of the flow's two-corner session
#
# Inputs by environment: FLOW_INPUT (a stage's database), STAGE_LIBERTY (kit, as the
# stages read it, or signoff), STAGE_WIRES (placement, global_routing, or a sign-off run
# folder whose parasitics/ holds one SPEF a corner) and STAGE_SLACKS (output file). With
# STAGE_IDEAL=1 a placed database before its tree is timed in func mode at the slow
# corner with ideal clocks.

set flow_dir [file join [file dirname [info script]] .. flow]
set ideal [expr {[info exists ::env(STAGE_IDEAL)] && $::env(STAGE_IDEAL) eq "1"}]
set ::env(FLOW_CORNERS) [expr {$ideal ? "slow" : "slow fast"}]
set ::env(FLOW_SDC) [file join $flow_dir .. constraints func.sdc]

set liberty_files {}
if {$::env(STAGE_LIBERTY) eq "signoff"} {
    source [file join [file dirname [info script]] signoff_liberty.tcl]
} elseif {$::env(STAGE_LIBERTY) ne "kit"} {
    error "stage_timing: STAGE_LIBERTY is kit or signoff"
}

# session as the stages open it
source [file join $flow_dir setup.tcl]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
if {!$ideal} {
    set ::clock_tree_built 1
    source [file join $flow_dir modes.tcl]
}

# Wires. A sign-off SPEF goes in by read_spef -corner, as read_extracted reads the ECO
# stage's own extraction, so that the session's handling of its scenes is what is timed.
set wires $::env(STAGE_WIRES)
set spef_files {}
if {$wires eq "placement"} {
    estimate_parasitics -placement
} elseif {$wires eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    foreach corner $corners {
        set found [glob -nocomplain -directory [file join $wires parasitics] ${corner}_*.spef]
        if {[llength $found] != 1} {
            error "stage_timing: [llength $found] SPEF files of the $corner corner in $wires/parasitics"
        }
        if {[llength $corners] > 1} {
            read_spef -corner $corner [lindex $found 0]
        } else {
            read_spef [lindex $found 0]
        }
        dict set spef_files $corner [lindex $found 0]
    }
}

# worst path of each scene
set session unset
if {[info exists ::env(FLOW_SESSION)] && $::env(FLOW_SESSION) ne ""} {
    set session $::env(FLOW_SESSION)
}
set out [open $::env(STAGE_SLACKS) w]
puts $out "database [file normalize $::env(FLOW_INPUT)]"
puts $out "session $session"
puts $out "wires [expr {[dict size $spef_files] ? "signoff" : $wires}]"
dict for {corner files} $liberty_files {
    foreach path $files {
        puts $out "liberty $corner [file normalize $path]"
    }
}
dict for {corner path} $spef_files {
    puts $out "spef $corner [file normalize $path]"
}
foreach scene [sta::scenes] {
    set mode [sta::scene_mode_name $scene]
    set name [$scene name]
    if {$ideal} {
        set corner slow
    } elseif {![regexp "^(?:${mode}_)?(\\w+)\$" $name -> corner] || $corner ni $corners} {
        error "stage_timing: scene $name of mode $mode is at no loaded corner"
    }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -scenes $name -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "stage_timing: no $check path in scene $name"
        }
        set end [lindex $ends 0]
        set line [format "slack %s %s %s %.6f %s" $mode $corner $check [expr {[$end slack] * 1e9}] \
            [get_full_name [get_property $end endpoint]]]
        puts $out $line
        puts "stage_timing: $line"
    }

    # setup between registers, apart from port paths
    set ends [find_timing_paths -path_delay max -scenes $name -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        set line [format "registers %s %s setup %.6f %s" $mode $corner [expr {[$end slack] * 1e9}] \
            [get_full_name [get_property $end endpoint]]]
        puts $out $line
        puts "stage_timing: $line"
    }
}
close $out
