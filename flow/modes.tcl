# Functional, shift and capture modes at both corners, once the tree is built
#
# The database's first mode holds whatever SDC the stage began with. Its constraints
# are dropped and it becomes capture mode, keeping the corners' scenes.

set constraints [file join [file dirname [info script]] .. constraints]

proc libraries {corner} {
    global kit liberty_names sram_kinds
    lassign [dict get $liberty_names $corner] cells pads srams
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_$cells.lib $kit/sg13g2_io/lib/sg13g2_$pads.lib]
    foreach kind $sram_kinds {
        lappend files $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_$srams.lib
    }
    return $files
}

if {[lsearch [lmap scene [sta::scenes] { $scene name }] func_slow] < 0} {
    set_mode capture
    foreach mode {func shift} {
        read_sdc -mode $mode [file join $constraints $mode.sdc]
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [libraries $corner]
        }
    }
}

# Read each mode again now that all scenes stand, and time it on the built tree.
foreach mode {capture func shift} {
    read_sdc -mode $mode [file join $constraints $mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# revision B's sessions give extracted wires to every scene of a corner
if {[info exists ::env(FLOW_SESSION)] && $::env(FLOW_SESSION) ne ""} {
    source [file join [file dirname [info script]] session.tcl]
}
