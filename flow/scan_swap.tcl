# Scan flops in place of plain ones

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en as the core sees it, behind its pad
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_core ""
foreach iterm [$scan_en_net getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
        set scan_en_core [[$pad findITerm p2c] getNet]
    }
}
if {$scan_en_core eq ""} {
    error "scan_swap: no pad found behind scan_en"
}

# The TAP runs on tck in every mode and is never scanned. Nor is shift_phase, clocked
# straight from the test_clk pad, which must count while the chains shift, since it
# picks the shifting group.
set unscanned [all_registers -clock tck -cells]
set test_clk_pad [lindex [get_cells -of_objects [get_nets -of_objects [get_ports test_clk]] -filter "ref_name =~ sg13g2_IOPad*"] 0]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $test_clk_pad -filter "name == p2c"]]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        lappend unscanned $cell
    }
}

set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
    if {$cell in $unscanned} continue
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?)_(\d+)$} $master -> kind drive]} {
        error "scan_swap: no scan twin for $master ([$inst getName])"
    }
    set twin [$db findMaster sg13g2_s${kind}_$drive]

    # Rebuild the flop under its own name with the twin, on the same nets.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    # Until the chains are stitched, each flop holds its own value in shift.
    [$inst findITerm SCE] connect $scan_en_core
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $unscanned] left on tck and test_clk"

write_db $::env(FLOW_OUTPUT)
