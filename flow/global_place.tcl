# Global placement

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
write_db $::env(FLOW_OUTPUT)
