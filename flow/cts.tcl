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

source [file join [file dirname [info script]] sram_lead.tcl]

# Early SRAM branches: each SRAM's clock gate leaves its leaf net for a tap higher up
# its group's tree, so that the SRAM leads its registers without buffers in front of
# them that would stretch the skew. The taps tried are the tree's nets whose driver
# lies within 300 um of the gate, then 600 um, nearest first in latency to the one
# that would give a lead of 0.35 ns. The first that gives 0.25 to 0.45 ns is kept, else the one
# nearest 0.35 ns within the window. A buffer, or an inverter where the tap carries
# the clock inverted, joins the tap to the gate, with repeaters every 250 um. The lead
# is then brought into its window on the SRAM's side alone.
proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

# nets of the tree below a root net, each with its inversion from the root. The root
# itself is left out: its driver is the group's clock gate, a weak cell that the
# tree's first buffer alone should load, and a join there slowed a whole group.
proc tree_nets {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || [string match sram_branch* [$inst getName]]} continue
            set child_inverted [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $child_inverted]
                    lappend queue [list [$output getNet] $child_inverted]
                }
            }
        }
    }
    return $found
}

# root of the group tree that drives a pin, and the pin's inversion from it
proc tree_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while 1 {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![is_tree_cell $driver]} break
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    list $net $inverted
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: no driver on [$net getName]"
}

# clock arrival at a pin at the slow corner in func mode, either edge, midway
proc any_latency {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp {\(clk_group\d \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [expr {($rise_early + $rise_late) / 2}]
    }
    if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [expr {($fall_early + $fall_late) / 2}]
    }
    return ""
}

proc early_branch {gate_pin net inverted name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [centre [[net_driver $net] getInst]] x0 y0
    lassign [centre [$gate_pin getInst]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / (250.0 * $dbu))))}]
    set original [$gate_pin getNet]
    set from $net
    set buffers {}
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / $count}]
        set master [expr {$index == $count && $inverted ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
        put $buffer [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
        [$buffer findITerm A] connect $from
        set from [odb::dbNet_create $block ${name}_$index]
        [$buffer findITerm [expr {$master eq "sg13g2_inv_8" ? "Y" : "X"}]] connect $from
        lappend buffers $buffer
    }
    $gate_pin disconnect
    $gate_pin connect $from
    return [list $original $buffers]
}

proc undo_branch {gate_pin original buffers} {
    $gate_pin disconnect
    $gate_pin connect $original
    foreach buffer $buffers {
        set output [$buffer findITerm X]
        if {$output eq "NULL"} {
            set output [$buffer findITerm Y]
        }
        set net [$output getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc early_sram_branches {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach {name sram_pins registers} [sram_clocking] {
        set wrapper [string range $name 0 [string last . $name]-1]
        set gate [inst $wrapper.u_clock_gate.u_cell]
        set gate_pin [$gate findITerm CLK]
        lassign [tree_root $gate_pin] root gate_inverted
        lassign [centre $gate] gate_x gate_y
        estimate_parasitics -placement
        set before [sram_lead $sram_pins $registers]
        set gate_latency [any_latency [net_driver [$gate_pin getNet]]]
        if {$gate_latency eq ""} {
            error "cts: no clock arrival on the leaf net of $name"
        }
        set wanted [expr {$gate_latency - (0.35 - $before) - 0.1}]

        set kept ""
        set best ""
        set best_distance ""
        set tried {}
        foreach radius {300 600} {
            set candidates {}
            foreach item [tree_nets $root] {
                lassign $item net inverted
                if {$net eq [$gate_pin getNet] || [$net getName] in $tried} continue
                set driver [net_driver $net]
                lassign [centre [$driver getInst]] x y
                if {abs($x - $gate_x) + abs($y - $gate_y) > $radius * $dbu} continue
                set latency [any_latency $driver]
                if {$latency eq "" || $latency > $wanted + 0.15} continue
                lappend candidates [list [expr {abs($latency - $wanted)}] $net [expr {$inverted != $gate_inverted}]]
            }
            foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
                lassign $candidate - net inverted
                lappend tried [$net getName]
                lassign [early_branch $gate_pin $net $inverted sram_branch${index}] original buffers
                estimate_parasitics -placement
                set lead [sram_lead $sram_pins $registers]
                puts [format "cts: %s from %s on %d cells, lead %.3f ns" $name [$net getName] [llength $buffers] $lead]
                undo_branch $gate_pin $original $buffers
                if {$lead >= 0.3 && $lead <= 0.42} {
                    set kept [list $net $inverted]
                    break
                }
                if {$best eq "" || abs($lead - 0.35) < $best_distance} {
                    set best [list $net $inverted]
                    set best_distance [expr {abs($lead - 0.35)}]
                }
            }
            if {$kept ne ""} break
        }
        # An SRAM far from its group's tree gets too little lead from any tap. It keeps
        # the tap nearest the target if that beats its leaf, and its registers may then
        # take buffers as in release 1.0.
        if {$kept eq "" && $best ne "" && $best_distance < abs($before - 0.35)} {
            set kept $best
        }
        if {$kept eq ""} {
            lappend ::sram_lead_register_srams $name
            puts [format "cts: %s stays on its leaf, lead %.3f ns" $name $before]
            incr index
            continue
        }
        lassign $kept net inverted
        lassign [early_branch $gate_pin $net $inverted sram_branch${index}] original buffers
        estimate_parasitics -placement
        set lead [sram_lead $sram_pins $registers]
        if {$lead < 0.22} {
            lappend ::sram_lead_register_srams $name
        }
        puts [format "cts: %s clocked from %s, lead %.3f ns (%.3f ns on its leaf)" \
            $name [$net getName] $lead $before]
        incr index
    }
    detailed_placement
}

if {$::env(SRAM_CLOCK_BRANCH) eq "early"} {
    set ::sram_lead_register_side 0
    set ::sram_lead_register_srams {}
    early_sram_branches
    puts "cts: SRAMs whose registers may take lead buffers: [llength $::sram_lead_register_srams]"
} elseif {$::env(SRAM_CLOCK_BRANCH) ne "tree"} {
    error "cts: SRAM_CLOCK_BRANCH is tree or early"
}

# SRAM clocks ahead of their read registers, moved a buffer at a time into the middle
# of the 0.2 to 0.3 ns window, or of 0.28 to 0.42 ns with early branches
if {$::env(SRAM_CLOCK_BRANCH) eq "early"} {
    lead_srams 0.28 0.42 {estimate_parasitics -placement}
} else {
    lead_srams 0.22 0.28 {estimate_parasitics -placement}
}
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
