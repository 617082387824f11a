# Clock groups and scan chains by location, after global placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results [file dirname $::env(FLOW_OUTPUT)]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gated_net {name} {
    set inst [[ord::get_db_block] findInst u_core.$name.u_cell]
    if {$inst eq "NULL"} {
        error "scan_stitch: no clock gate u_core.$name"
    }
    return [[$inst findITerm GCLK] getNet]
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# pad cell behind a chip port
proc pad_of_port {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan_stitch: no pad behind $port"
}

# Clock roots. In the RTL every core flop hangs on group 0, and the SRAM wrappers'
# read registers and clock gates on the group the RTL picked for them.
set group_nets [lmap group {0 1 2 3} { gated_net u_group_gate$group }]
set sample_net [gated_net u_sample_gate]
set host_net [gated_net u_host_gate]

# Sinks of the core groups: flops, and clock gates with the flops behind them.
# A gate's flops move with it, so a functional gate and its flops form one unit.
set units {}
foreach net $group_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            lappend units [list $inst [list $inst]]
        } elseif {$master eq "sg13g2_slgcp_1" && [string match *u_clock_gate.u_cell [$inst getName]]} {
            continue
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set flops {}
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [is_scan_flop [$load getInst]]} {
                    lappend flops [$load getInst]
                } elseif {[$load isInputSignal]} {
                    error "scan_stitch: [[$load getInst] getName] behind [$inst getName] is no scan flop"
                }
            }
            lappend units [list $inst $flops]
        } else {
            error "scan_stitch: $master [$inst getName] on a group clock"
        }
    }
}
proc flops_of_net {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_scan_flop [$iterm getInst]]} {
            lappend flops [$iterm getInst]
        }
    }
    return $flops
}
set sample_flops [flops_of_net $sample_net]
set host_flops [flops_of_net $host_net]

# Group targets: every group holds a quarter of all scan flops, sample flops
# counted into group 0 and host flops into group 3.
set core_count 0
foreach unit $units {
    incr core_count [llength [lindex $unit 1]]
}
set total [expr {$core_count + [llength $sample_flops] + [llength $host_flops]}]
set targets {}
foreach group {0 1 2 3} {
    lappend targets [expr {($total * ($group + 1)) / 4 - ($total * $group) / 4}]
}
set core_targets [list \
    [expr {[lindex $targets 0] - [llength $sample_flops]}] [lindex $targets 1] [lindex $targets 2] \
    [expr {[lindex $targets 3] - [llength $host_flops]}]]

# Provisional stripe edges from the x of every core flop
set xs {}
foreach unit $units {
    foreach flop [lindex $unit 1] {
        lappend xs [lindex [centre $flop] 0]
    }
}
set xs [lsort -integer $xs]
set edges {}
set count 0
foreach target [lrange $core_targets 0 2] {
    incr count $target
    lappend edges [lindex $xs $count]
}
proc stripe {x} {
    set group 0
    foreach edge $::edges {
        if {$x >= $edge} { incr group }
    }
    return $group
}

# Gated units go to the stripe of their flops' centre, west to east. A unit that would
# overfill its stripe's group goes to the nearest group with room, since a gate's flops
# stay together. Single flops then fill each group up to its target in x order, so the
# stripes stay exact in count.
set gated {}
set singles {}
foreach unit $units {
    lassign $unit head flops
    if {$head ne [lindex $flops 0] || [llength $flops] != 1} {
        set sum 0
        foreach flop $flops {
            incr sum [lindex [centre $flop] 0]
        }
        lappend gated [list [expr {$sum / [llength $flops]}] $head [llength $flops]]
    } else {
        lappend singles [list [lindex [centre $head] 0] $head]
    }
}
set group_of {}
set gated_count {0 0 0 0}
set displaced 0

# SRAM_READ_REGISTERS=gate puts each SRAM's read registers on the group of the SRAM's
# clock gate, so that the gate and the registers hang on one tree.
if {$::env(SRAM_READ_REGISTERS) eq "gate"} {
    set sram_groups {}
    foreach group {0 1 2 3} net $group_nets {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[string match *.u_clock_gate.u_cell $name]} {
                dict set sram_groups [string range $name 0 end-20] $group
            }
        }
    }
    set kept {}
    set pinned 0
    foreach single $singles {
        set name [[lindex $single 1] getName]
        set group ""
        dict for {wrapper sram_group} $sram_groups {
            if {[string first $wrapper.read_data $name] == 0} {
                set group $sram_group
            }
        }
        if {$group eq ""} {
            lappend kept $single
            continue
        }
        dict set group_of [lindex $single 1] $group
        lset gated_count $group [expr {[lindex $gated_count $group] + 1}]
        incr pinned
    }
    set singles $kept
    puts "scan_stitch: $pinned SRAM read registers on their SRAM's group, [dict size $sram_groups] SRAMs"
} elseif {$::env(SRAM_READ_REGISTERS) ne "stripe"} {
    error "scan_stitch: SRAM_READ_REGISTERS is stripe or gate"
}
foreach item [lsort -integer -index 0 $gated] {
    lassign $item x head size
    set home [stripe $x]
    set chosen ""
    foreach distance {0 1 2 3} {
        foreach group [list [expr {$home - $distance}] [expr {$home + $distance}]] {
            if {$chosen eq "" && $group >= 0 && $group <= 3 &&
                [lindex $gated_count $group] + $size <= [lindex $core_targets $group]} {
                set chosen $group
            }
        }
    }
    if {$chosen eq ""} {
        error "scan_stitch: no group has room for the $size flops behind [$head getName]"
    }
    if {$chosen != $home} {
        incr displaced $size
    }
    dict set group_of $head $chosen
    lset gated_count $chosen [expr {[lindex $gated_count $chosen] + $size}]
}
if {$displaced} {
    puts "scan_stitch: $displaced gated flops placed in a group beside their stripe's"
}
set singles [lsort -integer -index 0 $singles]
set start 0
foreach group {0 1 2 3} {
    set need [expr {[lindex $core_targets $group] - [lindex $gated_count $group]}]
    if {$need < 0} {
        error "scan_stitch: gated flops overfill group $group by [expr {-$need}]"
    }
    foreach pair [lrange $singles $start [expr {$start + $need - 1}]] {
        dict set group_of [lindex $pair 1] $group
    }
    incr start $need
}

# The SRAM clock gates stay on the group the RTL gave each of them. A gate's latch reads
# its clock as a level, so moving it to another group gate is a change that the
# equivalence check reports, while moved flops compare equal.

# Move each clock pin to its group gate's output.
set moved 0
dict for {inst group} $group_of {
    set iterm [$inst findITerm CLK]
    set net [lindex $group_nets $group]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
    }
}
puts "scan_stitch: $moved clock pins moved, stripe edges at [lmap edge $edges { format %.1f [expr {$edge / $dbu}] }] um"

# Flops of each core group, and the sample and host flops that join groups 0 and 3
set members {{} {} {} {}}
foreach unit $units {
    set group [dict get $group_of [lindex $unit 0]]
    lset members $group [concat [lindex $members $group] [lindex $unit 1]]
}
set foreign [list $sample_flops {} {} $host_flops]

# North to south in bands of four rows, alternating west-east, from the end nearest x_start
proc snake {flops x_start} {
    set band [expr {15.12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    set xs {}
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend keyed [list [expr {-int(floor($y / $band))}] $x $flop]
        lappend xs $x
    }
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set west_first [expr {$x_start <= $middle}]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order {}
    set row {}
    set current ""
    set forward $west_first
    foreach item $keyed {
        if {[lindex $item 0] ne $current && $current ne ""} {
            lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
            set forward [expr {!$forward}]
            set row {}
        }
        set current [lindex $item 0]
        lappend row [lindex $item 2]
    }
    lappend order {*}[expr {$forward ? $row : [lreverse $row]}]
    return $order
}

# The clock tree a flop hangs on, as far as lockup latches go
set tree_of {}
foreach flop $sample_flops {
    dict set tree_of $flop sample
}
foreach flop $host_flops {
    dict set tree_of $flop host
}
proc tree {flop} {
    expr {[dict exists $::tree_of $flop] ? [dict get $::tree_of $flop] : "core"}
}

# A synchronizer's first stage must feed its second stage alone, and a synchronized
# reset must reach flops only. So neither may end a chain, where it would also drive
# the scan_out pad, nor stand before a lockup latch, whose D input reads it. Such an
# end swaps with the nearest other flop.
# With SCAN_END_CLOCK=root the flop that drives a scan_out pad must also hang on its
# group's clock itself, not behind a functional clock gate, whose subtree would add
# its latency to the port path in func mode. It is the one of those nearest to the
# chain's last flop, so that the port's wire stays short.
proc on_root_clock {flop} {
    expr {[lsearch -exact [concat $::group_nets [list $::sample_net $::host_net]] \
              [[$flop findITerm CLK] getNet]] >= 0}
}
proc end_allowed {flop wanted} {
    expr {[tree $flop] eq $wanted && ![regexp {stage1_q|reset_sync} [$flop getName]]}
}
proc clear_end {order {port_end 0}} {
    set wanted [tree [lindex $order end]]
    if {$port_end && [info exists ::env(SCAN_END_CLOCK)] && $::env(SCAN_END_CLOCK) eq "root"} {
        lassign [centre [lindex $order end]] end_x end_y
        set index -1
        set best_distance ""
        for {set i 0} {$i < [llength $order]} {incr i} {
            set flop [lindex $order $i]
            if {![end_allowed $flop $wanted] || ![on_root_clock $flop]} continue
            lassign [centre $flop] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set index $i
                set best_distance $distance
            }
        }
        if {$index < 0} {
            error "scan_stitch: no flop on a root clock can end a chain"
        }
        set flop [lindex $order $index]
        puts [format "scan_stitch: chain end %s, %.1f um from the last flop" [$flop getName] \
                  [expr {$best_distance / $::dbu}]]
        return [concat [lreplace $order $index $index] [list $flop]]
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        if {[end_allowed $flop $wanted]} break
    }
    if {$index < 0} {
        error "scan_stitch: a chain segment of synchronizer first stages alone"
    }
    return [concat [lreplace $order $index $index] [list $flop]]
}

# Two chains a group: the west half and the east half, of equal length. The sample or
# host flops join the chain on their side where their mean height falls in its order,
# so the chain enters and leaves their tree once each.
set chains {}
foreach group {0 1 2 3} {
    set core [lsort -integer -index 0 [lmap flop [lindex $members $group] { list [lindex [centre $flop] 0] $flop }]]
    set outside [lindex $foreign $group]
    set size [expr {[llength $core] + [llength $outside]}]
    set west_length [expr {($size + 1) / 2}]
    set outside_west 1
    if {[llength $outside]} {
        set sum 0
        foreach flop $outside {
            incr sum [lindex [centre $flop] 0]
        }
        set outside_west [expr {$sum / [llength $outside] < [lindex $core [expr {[llength $core] / 2}] 0]}]
    }
    set west_core [expr {$west_length - ($outside_west ? [llength $outside] : 0)}]
    set halves [list [lmap pair [lrange $core 0 [expr {$west_core - 1}]] { lindex $pair 1 }] \
                     [lmap pair [lrange $core $west_core end] { lindex $pair 1 }]]
    foreach half {0 1} {
        set k [expr {2 * $group + $half}]
        set pad [pad_of_port "scan_in\[$k\]"]
        set order [snake [lindex $halves $half] [lindex [centre $pad] 0]]
        if {[llength $outside] && $half == ($outside_west ? 0 : 1)} {
            set sum 0
            foreach flop $outside {
                incr sum [lindex [centre $flop] 1]
            }
            set mean_y [expr {$sum / [llength $outside]}]
            set split 1
            while {$split < [llength $order] - 1 && [lindex [centre [lindex $order $split]] 1] > $mean_y} {
                incr split
            }
            set entry [lindex [centre [lindex $order [expr {$split - 1}]]] 0]
            set order [concat [clear_end [lrange $order 0 [expr {$split - 1}]]] \
                              [clear_end [snake $outside $entry]] [lrange $order $split end]]
        }
        dict set chains $k [clear_end $order 1]
    }
}

# Wiring: scan_in pad, SCD to Q along the chain, the last Q to the scan_out pad.
proc output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Lockup latch where the chain changes trees, open while the launching tree's clock is
# low, so the next tree takes the old bit on the shared edge and the new one after it.
proc lockup {net from to name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$name]
    set high [odb::dbNet_create $block scan_lockup_high_$name]
    set out [odb::dbNet_create $block scan_lockup_q_$name]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm Q] connect $out
    foreach inst [list $latch $tie] {
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $inst setPlacementStatus PLACED
    }
    return $out
}

set tie_nets {}
set latches 0
foreach k [lsort -integer [dict keys $chains]] {
    set in_pad [pad_of_port "scan_in\[$k\]"]
    set net [[$in_pad findITerm p2c] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_core_$k"]
        [$in_pad findITerm p2c] connect $net
    }
    set previous ""
    foreach flop [dict get $chains $k] {
        if {$previous ne "" && [tree $previous] ne [tree $flop]} {
            set net [lockup $net $previous $flop ${k}_$latches]
            incr latches
        }
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [output_net $flop]
        set previous $flop
    }

    set out_pad [pad_of_port "scan_out\[$k\]"]
    set c2p [$out_pad findITerm c2p]
    set old [$c2p getNet]
    $c2p disconnect
    $c2p connect $net
    if {$old ne "NULL"} {
        lappend tie_nets $old
    }
}

# The scan outputs were tied low until now: take out the tie and whatever buffers
# the placer put behind it, once nothing else reads them.
proc prune {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^sg13g2_(tie|buf|inv)} [[$driver getMaster] getName]]} return
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream ne "NULL"} {
        prune $upstream
    }
}
foreach net [lsort -unique $tie_nets] {
    prune $net
}

# Chain list in shift order, scan_in first
set out [open $results/scan_chains.txt w]
set lengths {}
foreach k [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $k]
    lappend lengths [llength $flops]
    puts $out "CHAIN $k length [llength $flops]"
    foreach flop $flops {
        puts $out [$flop getName]
    }
}
close $out
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_stitch: chains %s, spread %.2f%%, %d lockup latches" $lengths \
    [expr {100.0 * ($longest - $shortest) / $shortest}] $latches]
if {$longest > 1.01 * $shortest} {
    error "scan_stitch: chains differ by more than 1%"
}

# scan_en buffer tree, built from the leaves up. Each level takes the loads in
# north-to-south bands, gives every eight a buffer at their centre, and the bands
# widen as the buffers thin out.
proc buffer_level {loads band level master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keyed {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        lassign [centre $inst] x y
        set row [expr {int(floor($y / ($band * $dbu)))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set inputs {}
    for {set index 0} {$index < [llength $keyed]} {incr index 8} {
        set chunk [lmap item [lrange $keyed $index [expr {$index + 7}]] { lindex $item 2 }]
        set number [expr {$index / 8}]
        set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$number]
        set net [odb::dbNet_create $block scan_en_${level}_$number]
        [$buffer findITerm X] connect $net
        set sx 0
        set sy 0
        foreach iterm $chunk {
            lassign [centre [$iterm getInst]] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# Global placement has already buffered scan_en for fanout, with inverter pairs here
# and there, and partly behind inverters of the test logic. The placer's cells go, and
# every load they served is read again from the pad, or from a new inverter.
proc placer_tree {net parity collect cells_name leaves_name} {
    upvar $cells_name cells $leaves_name leaves
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            set onward [expr {$parity ^ ($kind eq "inv")}]
            if {![string match _* $name] && [string first . $name] < 0} {
                lappend cells $inst $out
                placer_tree $out $onward 1 cells leaves
                continue
            }
            placer_tree $out $onward 0 cells leaves
        }
        if {$collect} {
            lappend leaves $iterm $parity
        }
    }
}
set scan_en_net [[[pad_of_port scan_en] findITerm p2c] getNet]
set cells {}
set leaves {}
placer_tree $scan_en_net 0 1 cells leaves
set loads {}
set inverted {}
foreach {iterm parity} $leaves {
    $iterm disconnect
    if {$parity} {
        lappend inverted $iterm
    } else {
        lappend loads $iterm
    }
}
foreach {inst net} $cells {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $loads {
    $iterm connect $scan_en_net
}

# The placer also took over inverters of the test logic, whose loads now get one of their own.
if {[llength $inverted]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_en_inverter]
    set net [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm Y] connect $net
    lappend loads [$inverter findITerm A]
    set sx 0
    set sy 0
    foreach iterm $inverted {
        lassign [centre [$iterm getInst]] x y
        incr sx $x
        incr sy $y
        $iterm connect $net
    }
    $inverter setLocation [expr {$sx / [llength $inverted]}] [expr {$sy / [llength $inverted]}]
    $inverter setPlacementStatus PLACED
}
puts "scan_stitch: [expr {[llength $cells] / 2}] placement buffers taken off scan_en, [llength $loads] loads, [llength $inverted] inverted"

set band 15.12
set level 0
while {[llength $loads] > 8} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set loads [buffer_level $loads $band $level $master]
    puts "scan_stitch: scan_en level $level has [llength $loads] buffers"
    set band [expr {$band * 3}]
    incr level
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_en_net
}

write_db $::env(FLOW_OUTPUT)
