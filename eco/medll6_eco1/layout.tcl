# Functional ECO 1 of the derivative on release 1.1's routed database
#
# Five registers change their next state (doc/plan.rst, "Functional ECO 1 of the
# derivative"). Each keeps its present input, and a correction cell in front of its D
# pin forces the patched value where the new function differs. The terms are decoded
# from register outputs that the database already has. Only the new cells move, and
# only the nets whose pins change are routed again.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir setup.tcl]

set results [file dirname $::env(FLOW_OUTPUT)]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set ::clock_tree_built 1
source [file join $flow_dir modes.tcl]
source [file join $flow_dir extraction.tcl]

set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# database names escape the brackets of bus bits
proc find_register {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# The Liberty limits every output to 8 loads. A register output that has them all
# already lends its value through one of the buffers that it drives, or else through a
# new buffer that also takes over one of its loads: a scan input where there is one,
# since shift paths have the most room.
set max_fanout 8

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc q_net {name} {
    global max_fanout
    set register [find_register $name]
    set net [pin_net $register Q]
    if {[load_count $net] < $max_fanout} {
        return $net
    }
    set moved ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set copy [pin_net $inst X]
            if {[load_count $copy] < $max_fanout} {
                puts "eco: $name drives [load_count $net] loads, so its buffered copy [$copy getName] is used"
                return $copy
            }
        }
        if {$moved eq "" || [[$iterm getMTerm] getName] eq "SCD"} {
            set moved $iterm
        }
    }
    set base [string map {. _ [ _ ] {} \\ {}} [lindex [split [$register getName] $] 0]]
    set copy [new_net eco1_copy_${base}_out]
    add_cell eco1_copy_$base sg13g2_buf_1 [list A $net X $copy]
    touch $net
    $moved disconnect
    $moved connect $copy
    puts "eco: $name drives [load_count $net] loads, so a new buffer takes over [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $copy
}

# changed registers and the slack of their inputs
set tap u_core.u_tap_controller
set builder u_core.u_packet_builder
set changed [list \
    "$tap.data_shift\[12\]\$_DFFE_PN0P_" \
    "$tap.data_shift\[13\]\$_DFFE_PN0P_" \
    "$tap.data_shift\[14\]\$_DFFE_PN0P_" \
    "$builder.stage_byte\[1\]\$_DFFE_PN0P_" \
    "$builder.stage_byte\[2\]\$_DFFE_PN0P_"]

# every bit of the byte stage, since the byte multiplexer's selects gain loads
set watched [lrange $changed 0 2]
foreach bit {0 1 2 3 4 5 6 7} {
    lappend watched "$builder.stage_byte\[$bit\]\$_DFFE_PN0P_"
}

# The database's first scenes, named after the corners alone, are capture mode's.
proc scene {mode corner} {
    return [expr {$mode eq "capture" ? $corner : "${mode}_$corner"}]
}

proc worst_path {side scene} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    return [format "%8.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc endpoint_slack {registers} {
    set rows {}
    foreach mode {func shift capture} {
        foreach register $registers {
            set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
            set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes [scene $mode slow]] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes [scene $mode fast]] 0] slack]
            lappend rows [format "%-8s %-50s setup %8.3f  hold %7.3f" $mode $register $setup $hold]
        }
    }
    return $rows
}

proc worst_by_mode {} {
    set rows {}
    foreach mode {func shift capture} {
        lappend rows [format "%-8s setup (slow) %s" $mode [worst_path max [scene $mode slow]]]
        lappend rows [format "%-8s hold (fast)  %s" $mode [worst_path min [scene $mode fast]]]
    }
    return $rows
}

read_extracted $results/9_eco_before.spef
set before_slack [endpoint_slack $watched]
set before_worst [worst_by_mode]

# nets that gain or lose a pin
set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# new cells, each named after the function it serves
set added {}
proc add_cell {name master pins} {
    global block added
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# puts a correction cell between a register's D pin and its present input
proc correct {register master name term_pin term old_pin} {
    set inst [find_register $register]
    set d [$inst findITerm D]
    set old [$d getNet]
    touch $old
    $d disconnect
    set net [new_net ${name}_d]
    add_cell $name $master [list $old_pin $old $term_pin $term [expr {$master eq "sg13g2_nor2b_1" ? "Y" : "X"}] $net]
    $d connect $net
}

remove_fillers
global_route -start_incremental

# capture_id: Capture-DR (state 3) with IDCODE (instruction 1) selected. The flop
# of instruction[0] resets to 1 and holds the complement, so its output enters as is.
set state {}
set instruction {}
foreach bit {0 1 2 3} {
    lappend state [q_net "$tap.state\[$bit\]\$_DFF_PN0_"]
}
lappend instruction [q_net "$tap.instruction\[0\]\$_DFFE_PN1P_"]
foreach bit {1 2 3} {
    lappend instruction [q_net "$tap.instruction\[$bit\]\$_DFFE_PN0P_"]
}
set id_low [new_net eco1_capture_id_low]
set id_high [new_net eco1_capture_id_high]
set capture_id [new_net eco1_capture_id]
add_cell eco1_capture_id_nor4 sg13g2_nor4_1 [list A [lindex $state 2] B [lindex $state 3] \
    C [lindex $instruction 0] D [lindex $instruction 1] Y $id_low]
add_cell eco1_capture_id_nor2 sg13g2_nor2_1 [list A [lindex $instruction 2] B [lindex $instruction 3] Y $id_high]
add_cell eco1_capture_id_and4 sg13g2_and4_1 [list A [lindex $state 0] B [lindex $state 1] C $id_low D $id_high \
    X $capture_id]

# IDCODE 0x14D16001: bit 12 falls to 0, bits 13 and 14 rise to 1
correct "$tap.data_shift\[12\]\$_DFFE_PN0P_" sg13g2_nor2b_1 eco1_idcode_bit12 A $capture_id B_N
correct "$tap.data_shift\[13\]\$_DFFE_PN0P_" sg13g2_or2_1 eco1_idcode_bit13 B $capture_id A
correct "$tap.data_shift\[14\]\$_DFFE_PN0P_" sg13g2_or2_1 eco1_idcode_bit14 B $capture_id A

# status_count: kind STATUS (1), byte_index 12 and no flush
set kind {}
set byte_index {}
foreach bit {0 1} {
    lappend kind [q_net "$builder.kind\[$bit\]\$_DFFE_PN0P_"]
}
foreach bit {0 1 2 3 4 5} {
    lappend byte_index [q_net "$builder.byte_index\[$bit\]\$_DFFE_PN0P_"]
}
set host_in_reset [q_net "u_core.u_host_reset_level.stage2_q\$_DFF_PN0_"]
set datapath_hold [q_net "u_core.u_bist_controller.datapath_hold\$_DFFE_PN0P_"]
set count_low [new_net eco1_status_count_low]
set count_hold [new_net eco1_status_count_hold]
set count_kind [new_net eco1_status_count_kind]
set status_count [new_net eco1_status_count]
add_cell eco1_status_count_nor4 sg13g2_nor4_1 [list A [lindex $kind 1] B [lindex $byte_index 5] \
    C [lindex $byte_index 4] D [lindex $byte_index 1] Y $count_low]
add_cell eco1_status_count_nor3 sg13g2_nor3_1 [list A [lindex $byte_index 0] B $host_in_reset C $datapath_hold \
    Y $count_hold]
add_cell eco1_status_count_and4 sg13g2_and4_1 [list A [lindex $kind 0] B [lindex $byte_index 3] \
    C [lindex $byte_index 2] D $count_low X $count_kind]
add_cell eco1_status_count_and2 sg13g2_and2_1 [list A $count_kind B $count_hold X $status_count]

# STATUS byte 9 = 6: bits 1 and 2 rise to 1
correct "$builder.stage_byte\[1\]\$_DFFE_PN0P_" sg13g2_or2_1 eco1_status_byte9_bit1 B $status_count A
correct "$builder.stage_byte\[2\]\$_DFFE_PN0P_" sg13g2_or2_1 eco1_status_byte9_bit2 B $status_count A
global_connect

# Each new cell starts at the centroid of the placed cells it connects to, first
# those with old neighbours, then the rest, and detailed placement moves only them.
proc centroid {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set waiting $added
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set place [centroid $inst]
        if {![llength $place]} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $waiting]} {
        error "eco: [llength $left] new cells have no placed neighbour"
    }
    set waiting $left
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_functional.rpt
detailed_route -output_drc $reports/eco_functional_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_functional_antennas.rpt
filler_placement $fillers
global_connect

# timing of the changed registers before and after, on extracted wires
read_extracted $results/9_eco_after.spef
set after_slack [endpoint_slack $watched]
set after_worst [worst_by_mode]

# slew, capacitance and fanout on every net whose pins changed, in each mode's scenes
set electrical {}
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout \
            -violators -scenes [scene $mode $corner]]
        append electrical $text
    }
}
set electrical_misses {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string first [string map {\\ {}} $pin] [string map {\\ {}} $electrical]] >= 0} {
            lappend electrical_misses "[$net getName] at $pin"
        }
    }
}

set report [open $reports/eco_functional.rpt w]
puts $report "Functional ECO 1: new cells and their places (um)"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "  %-28s %-16s (%8.2f, %8.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "\nNets whose pins changed ([llength $touched]), routed again"
foreach net $touched {
    puts $report "  [$net getName]"
}
puts $report "\nSlack at the D pins of the changed registers and of every stage_byte bit"
puts $report "(ns; setup at the slow corner, hold at the fast one), before the ECO"
foreach row $before_slack {
    puts $report "  $row"
}
puts $report "after"
foreach row $after_slack {
    puts $report "  $row"
}
puts $report "\nWorst slack of each mode in this session, before the ECO"
foreach row $before_worst {
    puts $report "  $row"
}
puts $report "after"
foreach row $after_worst {
    puts $report "  $row"
}
puts $report "\nSlew, capacitance and fanout violations on the nets whose pins changed: [llength $electrical_misses]"
foreach miss $electrical_misses {
    puts $report "  $miss"
}
close $report

# A miss at a watched register or on a changed net stops the stage; sign-off times the rest.
foreach row $after_slack {
    if {[lindex $row 3] < 0 || [lindex $row 5] < 0} {
        error "eco: timing miss after the ECO: $row"
    }
}
if {[llength $electrical_misses]} {
    error "eco: slew, capacitance or fanout violations on changed nets: $electrical_misses"
}

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# the netlist leaves out pad fillers, corners, bond pads and fill cells
set masters {}
foreach lib [[ord::get_db] getLibs] {
    lappend masters {*}[$lib getMasters]
}
set spacers [lmap master $masters {
    if {[$master getType] ni {PAD_SPACER COVER CORE_SPACER} && ![string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    $master getName
}]
write_verilog -remove_cells $spacers [file rootname $::env(FLOW_OUTPUT)].v
