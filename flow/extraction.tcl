# Extracted parasitics at each loaded corner, as sign-off reads them
#
# The kit's extraction rules hold one nominal model. Sign-off takes the slow and fast
# corners' wires as its capacitance times 1.12 and 0.88, so each corner here reads a
# copy of the SPEF whose capacitance unit is scaled by that factor. The timer sees
# extracted wires only once they come back as SPEF.

set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

proc read_extracted {spef} {
    global platform corners capacitance_scale
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    set in [open $spef r]
    set text [read $in]
    close $in
    if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
        error "read_extracted: $spef has no capacitance unit of 1 PF"
    }
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        set out [open $scaled w]
        puts -nonewline $out [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT [dict get $capacitance_scale $corner] PF\n"] $text]
        close $out
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}
