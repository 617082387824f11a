# Libraries, design and constraints for every layout stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kinds {1024x32 256x48 256x32 512x32}

set_thread_count $::env(FLOW_THREADS)

# Placement is judged at the slow corner alone. From the clock tree on, FLOW_CORNERS
# adds the fast corner, where hold is repaired.
set liberty_names {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corners slow
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    lassign [dict get $liberty_names $corner] cells pads srams
    read_liberty {*}$option $kit/sg13g2_stdcell/lib/sg13g2_$cells.lib
    read_liberty {*}$option $kit/sg13g2_io/lib/sg13g2_$pads.lib
    foreach kind $sram_kinds {
        read_liberty {*}$option $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_$srams.lib
    }
}

# A stage starts from the netlist or from the database of the stage before it.
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] eq ".v"} {
    # The platform's technology LEF names its generated vias as the sign-off reads
    # them; the kit's own names them otherwise, and a DEF made with it is refused.
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach kind $sram_kinds {
        read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
    }
    read_verilog $flow_input
    link_design medll_chip
} else {
    read_db $flow_input
}

read_sdc $::env(FLOW_SDC)

# The platform's RC settings give the cut layers a tenth of the technology LEF's
# resistance. Sign-off extracts with the LEF's values, so every stage does too.
source $platform/setRC.tcl
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set type ""
set cuts 0
foreach line [split [read $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set type ""
    }
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        incr cuts
    }
}
close $tech_lef
if {$cuts < 7} {
    error "setup: $cuts cut resistances found in the technology LEF"
}

# Revision B's wires, fitted to sign-off's extraction layer by layer, in place of the
# platform's (scripts/wire_fit.py)
if {[info exists ::env(FLOW_WIRE_MODEL)] && $::env(FLOW_WIRE_MODEL) ne ""} {
    source $::env(FLOW_WIRE_MODEL)
}
