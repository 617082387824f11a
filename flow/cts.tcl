# Clock roots, trunk, trees, SRAM clock lead, then timing repair on the built tree

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results [file dirname $::env(FLOW_OUTPUT)]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "cts: no instance $name"
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Moves a cell to x y (dbu), out of the SRAMs and their halos by the shortest way.
proc put {inst x y} {
    set halo [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock roots: the core mux and the four group gates at the clock's centre of mass,
# which is the mean place of every register and SRAM gate behind the group gates.
set clk_mux [inst u_core.u_clk_mux.u_cell]
set group_gates [lmap group {0 1 2 3} { inst u_core.u_group_gate$group.u_cell }]
set sum_x 0
set sum_y 0
set count 0
foreach gate $group_gates {
    foreach sink [sinks_of [[$gate findITerm GCLK] getNet]] {
        set gclk [$sink findITerm GCLK]
        set members [expr {$gclk eq "NULL" ? [list $sink] : [sinks_of [$gclk getNet]]}]
        foreach member $members {
            lassign [centre $member] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
}
set root_x [expr {$sum_x / $count}]
set root_y [expr {$sum_y / $count}]
puts [format "cts: clock centre of mass at %.1f %.1f um over %d sinks" \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $count]
put $clk_mux $root_x $root_y
set step [expr {8 * $dbu}]
foreach gate $group_gates offset {{-1 -1} {-1 1} {1 -1} {1 1}} {
    lassign $offset dx dy
    put $gate [expr {$root_x + $dx * $step}] [expr {$root_y + $dy * $step}]
}

# The sample and host roots go to the middle of their own registers.
foreach {mux gate} {u_core.u_sample_clk_mux.u_cell u_core.u_sample_gate.u_cell
                    u_core.u_host_clk_mux.u_cell u_core.u_host_gate.u_cell} {
    set sx 0
    set sy 0
    set members [sinks_of [[[inst $gate] findITerm GCLK] getNet]]
    foreach member $members {
        lassign [centre $member] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    put [inst $mux] $x $y
    put [inst $gate] [expr {$x + $step}] $y
}
detailed_placement

# Trunk from the clk pad in the southwest corner to the root mux: strong buffers every
# 250 um along the diagonal, on wires of twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set core [$block getCoreArea]
set from [[inst u_pad_clk.u_cell] findITerm p2c]
set to [$clk_mux findITerm A0]
lassign [centre [$from getInst]] x0 y0
set x0 [expr {max($x0, [$core xMin] + 10 * $dbu)}]
set y0 [expr {max($y0, [$core yMin] + 10 * $dbu)}]
set length [expr {abs($root_x - $x0) + abs($root_y - $y0)}]
set count [expr {max(1, int(ceil($length / (250.0 * $dbu))))}]
set net [$from getNet]
assign_ndr -ndr clock_trunk -net [$net getName]
$to disconnect
for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_trunk_buffer_$index]
    put $buffer [expr {int($x0 + $share * ($root_x - $x0))}] [expr {int($y0 + $share * ($root_y - $y0))}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_trunk_$index]
    [$buffer findITerm X] connect $net
    assign_ndr -ndr clock_trunk -net [$net getName]
}
$to connect $net
puts [format "cts: clk trunk of %d buffers over %.0f um" $count [expr {$length / double($dbu)}]]
detailed_placement

# The tree is built in capture mode, where test_clk reaches every domain through the
# muxes and open gates, so the sample and host trees come out balanced against the
# core groups. The clk trunk is no clock net there and stays as built.
set constraints [file join [file dirname [info script]] .. constraints]
foreach buffer [get_cells clk_trunk_buffer_*] {
    set_dont_touch $buffer
}
set_mode capture
read_sdc [file join $constraints capture.sdc]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -apply_ndr half
detailed_placement
write_db $results/4_1_tree.odb

set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# SRAM clocks ahead of their read registers, moved a buffer at a time into the middle
# of the 0.2 to 0.3 ns window
source [file join [file dirname [info script]] sram_lead.tcl]
lead_srams 0.22 0.28 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Setup with 0.3 ns in hand, since paths into the SRAM inputs came out up to 0.6 ns
# worse once extracted than on estimates, then hold with 0.1 ns, chiefly for the SRAM inputs.
repair_timing -setup -skip_pin_swap -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(FLOW_OUTPUT)
