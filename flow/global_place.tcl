# Global placement

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

if {$::env(UNIT_REGIONS) eq "dataflow"} {
    source [file join [file dirname [info script]] regions.tcl]
} elseif {$::env(UNIT_REGIONS) ne "none"} {
    error "global_place: UNIT_REGIONS is none or dataflow"
}

global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# regions end with global placement
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
write_db $::env(FLOW_OUTPUT)
