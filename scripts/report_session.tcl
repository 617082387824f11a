# Session of one mode at one corner for the handoff reports
#
# Inputs by environment: FLOW_INPUT (database), REPORT_MODE, REPORT_CORNER (slow or fast),
# REPORT_LIBERTY (signoff or kit), REPORT_CONSTRAINTS (another constraints folder, or empty),
# REPORT_SPEF (sign-off's SPEF of the corner), REPORT_BUILD (build folder), REPORT_HEADER
# and FLOW_THREADS.

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# The build folder is normalized through a name inside it: file normalize leaves a last
# link, such as build, unresolved.
set build [file dirname [file normalize [file join $::env(REPORT_BUILD) x]]]

set_thread_count $::env(FLOW_THREADS)

# Sign-off times the standard cells with the platform's copy of their Liberty, an older
# revision than the kit's that the flow reads. The reports follow sign-off unless
# REPORT_LIBERTY is kit.
set corner_views {
    slow {slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cells pads srams
set cell_folder [expr {$::env(REPORT_LIBERTY) eq "kit" ? "$kit/sg13g2_stdcell/lib" : "$platform/lib"}]
set liberty_files [list $cell_folder/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_$pads.lib]
foreach kind {1024x32 256x48 256x32 512x32} {
    lappend liberty_files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_$srams.lib
}
foreach file $liberty_files {
    read_liberty $file
}

read_db $::env(FLOW_INPUT)
source $platform/setRC.tcl

set constraints_folder $root/constraints
if {$::env(REPORT_CONSTRAINTS) ne ""} {
    set constraints_folder [file normalize $::env(REPORT_CONSTRAINTS)]
}
set sdc_file [file join $constraints_folder $mode.sdc]
set ::clock_tree_built 1

# Reports name a file from the build folder or the repository, so that they read the same
# on every machine. A file outside both, as REPORT_CONSTRAINTS may give, keeps its name.
proc report_name {path} {
    set full [file normalize $path]
    foreach base [list $::build $::root] {
        if {[string first $base/ $full] == 0} {
            return [string range $full [string length $base/] end]
        }
    }
    return $path
}

# Sign-off's extraction where it exists, else our own as the other timing scripts make
# it. Returns a line for the report.
proc load_report_parasitics {work_spef} {
    set spef $::env(REPORT_SPEF)
    if {[file exists $spef]} {
        read_spef $spef
        return "sign-off's extraction [report_name $spef] (sha256 [lindex [exec sha256sum $spef] 0])"
    }
    source [file join $::root scripts parasitics.tcl]
    if {![load_parasitics $work_spef]} {
        error "the layout has no routed wires, and there is no sign-off SPEF at $spef"
    }
    return "no sign-off SPEF at [report_name $spef], so the routed wires were extracted here into [report_name $work_spef],\
        with the platform's rules (rcx_patterns.rules), the same at every corner"
}

proc append_text {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# title, layout, commit and inputs
proc start_report {file title} {
    set channel [open $file w]
    puts $channel "$title\n"
    set header [open $::env(REPORT_HEADER)]
    puts -nonewline $channel [read $header]
    close $header
    puts $channel "Mode $::mode, $::corner corner, constraints [report_name $::sdc_file] (sha256 [lindex [exec sha256sum $::sdc_file] 0])"
    puts $channel "Liberty ($::env(REPORT_LIBERTY)):"
    foreach library $::liberty_files {
        puts $channel "  $library"
    }
    close $channel
}
