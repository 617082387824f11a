# Parasitics for the own timing scripts: routed wires are extracted, placed ones estimated.
# Returns 1 for a routed design.
source [file join [file dirname [info script]] .. flow extraction.tcl]

proc load_parasitics {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        read_extracted $spef
    } else {
        estimate_parasitics -placement
    }
    return $routed
}
