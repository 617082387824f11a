# Global placement

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

if {$::env(UNIT_REGIONS) in {dataflow block}} {
    source [file join [file dirname [info script]] regions.tcl]
} elseif {$::env(UNIT_REGIONS) ne "none"} {
    error "global_place: UNIT_REGIONS is none, dataflow or block"
}

global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# regions and soft blockages end with global placement
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
if {$::env(UNIT_REGIONS) eq "block"} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} {
            odb::dbBlockage_destroy $blockage
        }
    }
}
write_db $::env(FLOW_OUTPUT)
