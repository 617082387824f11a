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

# The RTL ties scan_out low, while the stitched chains drive it here. The equivalence
# check therefore reads a second netlist with the scan outputs tied low again, and the
# chains are left to the scan shift simulation.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_out_tie]
set low [odb::dbNet_create $block scan_out_low]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    if {[string match u_pad_scan_out_*.u_cell [$inst getName]]} {
        set c2p [$inst findITerm c2p]
        $c2p disconnect
        $c2p connect $low
    }
}
write_verilog -remove_cells $spacers [file rootname $::env(FLOW_OUTPUT)]_functional.v
