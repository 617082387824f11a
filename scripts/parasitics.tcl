# Parasitics for the own timing scripts: routed wires are extracted, placed ones estimated.
# Returns 1 for a routed design. The extraction goes through a SPEF file, since the
# timer sees extracted wires only once they come back that way.
proc load_parasitics {spef} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    return $routed
}
