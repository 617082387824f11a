# Worst setup and hold path through each spare cell that a metal-only change uses, in one
# mode at one corner, on sign-off's extraction
#
# Besides the inputs of report_session.tcl: ECO_PATHS_REPORT (report file) and
# ECO_SPARE_USE (the spare use list of scripts/spare_assign.py). A used spare whose output
# has no timed path stops the report, since its slack would be unknown.

source [file join [file dirname [info script]] report_session.tcl]

read_sdc $sdc_file
set_propagated_clock [all_clocks]

set report $::env(ECO_PATHS_REPORT)
start_report $report "Paths through the used spare cells of medll_chip, $mode mode, $corner corner"
append_text $report "Parasitics: [load_report_parasitics [file rootname $report].spef]"
append_text $report "Spare use: [report_name $::env(ECO_SPARE_USE)]\n"

# spare, cell and role from the list's columns
set spares {}
set list [open $::env(ECO_SPARE_USE)]
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "spare,*" $line]} {
        continue
    }
    if {![regexp {^([^,]+),[^,]+,([^,]+),"([^"]*)",} $line -> spare cell role]} {
        error "eco_paths: unread line in $::env(ECO_SPARE_USE): $line"
    }
    lappend spares [list $spare $cell $role]
}
close $list
if {![llength $spares]} {
    error "eco_paths: no used spare in $::env(ECO_SPARE_USE)"
}

proc worst {pin side} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set lines [list [format "%-28s %-30s %9s %9s  %s" spare cell "setup ns" "hold ns" "endpoints (setup; hold)"]]
set worst_setup {}
set worst_hold {}
set untimed {}
foreach entry $spares {
    lassign $entry spare cell role
    set instance [[ord::get_db_block] findInst $spare]
    if {$instance eq "NULL"} {
        error "eco_paths: no instance $spare in the layout"
    }
    set output {}
    foreach term [$instance getITerms] {
        if {[$term isOutputSignal]} {
            set output $spare/[[$term getMTerm] getName]
        }
    }
    set setup [worst [get_pins $output] max]
    set hold [worst [get_pins $output] min]
    if {![llength $setup] || ![llength $hold]} {
        lappend untimed $spare
        continue
    }
    lassign $setup setup_slack setup_end
    lassign $hold hold_slack hold_end
    lappend lines [format "%-28s %-30s %9.4f %9.4f  %s; %s" $spare $cell $setup_slack $hold_slack $setup_end $hold_end]
    if {$worst_setup eq "" || $setup_slack < [lindex $worst_setup 0]} {
        set worst_setup [list $setup_slack $spare $setup_end]
    }
    if {$worst_hold eq "" || $hold_slack < [lindex $worst_hold 0]} {
        set worst_hold [list $hold_slack $spare $hold_end]
    }
}
append_text $report [join $lines "\n"]
if {[llength $untimed]} {
    append_text $report "\nFAIL no timed path through [join $untimed {, }]"
    error "eco_paths: no timed path through [join $untimed {, }]"
}
append_text $report [format "\nworst setup %.4f ns through %s to %s" {*}$worst_setup]
append_text $report [format "worst hold  %.4f ns through %s to %s" {*}$worst_hold]
