# Placed design as DEF and netlist

source [file join [file dirname [info script]] setup.tcl]

write_def $::env(FLOW_OUTPUT)

# DEF has no core area, so it goes beside it for the floorplan check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open [file rootname $::env(FLOW_OUTPUT)].core w]
puts $out [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($edge) / $dbu} }]
close $out

# Pad fillers, corners and bond pads have no function and no Liberty view.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {PAD_SPACER COVER}} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers [file rootname $::env(FLOW_OUTPUT)].v
