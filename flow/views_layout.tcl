# Netlists, parasitics and abstract of the signed-off chip

source [file join [file dirname [info script]] views.tcl]

# netlists without pad fillers, corners, bond pads and fill cells, as the route stage writes them
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {PAD_SPACER COVER CORE_SPACER} || [string match sg13g2_fill_* [$master getName]]} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $views/medll_chip.v
write_verilog -include_pwr_gnd -remove_cells $spacers $views/medll_chip.pg.v

# The database keeps the via resistances of the platform's setRC.tcl, a tenth of the
# technology LEF's. Extraction takes the LEF's values, as sign-off does, because the
# routed nets' resistance otherwise comes out at a quarter of sign-off's.
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Parasitics at the three corners. The rules hold a single model, so the slow and fast
# corners scale its capacitance by 1.12 and 0.88 through the SPEF's unit, as at sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set typical $views/medll_chip_typ_1p20V_25C.spef
write_spef $typical

set in [open $typical r]
set text [read $in]
close $in
set unit [string first "\n*C_UNIT 1 PF\n" $text]
if {$unit < 0} {
    error "views: $typical has no capacitance unit of 1 PF"
}
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set out [open $views/medll_chip_$corner.spef w]
    puts -nonewline $out [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
    close $out
}
unset text

# Abstract with whole layers blocked. The ports lie on Metal5 under the bond pads'
# TopMetal2 squares, where the bond wires land, so the abstract gives them both.
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal5"} {
                odb::dbBox_create $bpin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
write_abstract_lef -bloat_occupied_layers $views/medll_chip.lef
mark_generated $views/medll_chip.lef "#" ""
