# Metal-only ECO: routing of the changed nets, then the spliced chip's checks and database
#
# ECO_STEP=route reads the scratch design of scripts/eco_def.py, in which every net that
# the edits leave alone is a special net, and writes it routed. ECO_STEP=export reads the
# chip with the new wiring spliced in.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach kind {1024x32 256x48 256x32 512x32} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
}
set_thread_count $::env(FLOW_THREADS)
read_def $::env(FLOW_INPUT)

set reports $::env(FLOW_REPORTS)
set output $::env(FLOW_OUTPUT)

if {$::env(ECO_STEP) eq "route"} {
    # A regular net with wire above the top routing layer would be routed anew. The
    # held nets are special, so they keep theirs.
    set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3
    global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

    # Antennas are cured by jumps between the routing layers alone, since a diode would
    # be a new cell. The splice refuses a routed design with any new cell.
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

    # The route nets of kept wiring see only their new branch here, so this report is
    # for reading. The chip's own report follows the splice.
    check_antennas -report_file $reports/eco_route_antennas.rpt
    write_def $output
} else {
    drt::check_drc -output_file $reports/eco_drc.rpt
    check_antennas -report_file $reports/eco_antennas.rpt
    write_db $output
    write_def [file rootname $output].def

    # netlist without pad fillers, corners, bond pads and fill cells
    set spacers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {PAD_SPACER COVER CORE_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
                lappend spacers [$master getName]
            }
        }
    }
    write_verilog -remove_cells $spacers [file rootname $output].v
}
