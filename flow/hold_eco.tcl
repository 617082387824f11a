# Hold on the routed chip's extracted wires, after the SRAM lead stage
#
# The lead stage repairs hold on placement estimates and routes its last round without
# measuring it again. On revision C that left one SRAM data input at +0.012 ns of hold
# at the fast corner in sign-off, under revision B's goal of +0.040 ns. Here hold is
# repaired on extracted wires at both corners with a margin, the touched nets are routed
# again, and the result is measured once more on new extracted wires.

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]

set results [file dirname $::env(FLOW_OUTPUT)]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set ::clock_tree_built 1
source [file join $flow_dir modes.tcl]
source [file join $flow_dir extraction.tcl]

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set margin $::env(HOLD_ECO_MARGIN)

# The session reports the worst hold of its first scene; sign-off judges every mode and corner.
proc worst_hold {label} {
    set_mode func
    puts "hold eco $label:"
    report_worst_slack -min -digits 4
}

read_extracted $results/6_hold_before.spef
worst_hold before

# repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_hold_eco.rpt
detailed_route -output_drc $reports/hold_eco_drc.rpt -verbose 1
filler_placement $fillers
global_connect

read_extracted $results/6_hold_after.spef
worst_hold after

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# netlist without pad fillers, corners, bond pads and fill cells
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {PAD_SPACER COVER CORE_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers [file rootname $::env(FLOW_OUTPUT)].v
