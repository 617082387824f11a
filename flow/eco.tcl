# SRAM clock leads, then slew and capacitance, on the routed chip with extracted wires
#
# Estimated and extracted leads differed by up to 0.1 ns, as much as the window is
# wide, so the leads are measured again on the routed wires. An SRAM outside the window
# gets buffers as in the tree stage, chosen on estimates, and the touched nets are
# routed again. A buffer in front of registers moved the extracted lead 1.4 to 2 times
# as far as the estimate said, so the estimate's change there is scaled: by 1.5 at
# first, then by what the SRAM's last step on that side gave. Once every lead is in
# its window, slew and capacitance are repaired on the extracted wires, and the leads
# are measured again after any change. A skew near its limit then trims the lead of the
# SRAM whose registers are latest, or else slows the earliest sinks' buffers. A lead
# that no step can move does not hold up the rest. At most six rounds.
#
# With ECO_SKEW_STEPS=1 (the parts of release 1.6, whose first runs missed their skew
# limits) the skew steps aim at the part's own limit (CLOCK_MAX_SKEW), speed up the lead
# buffers in front of the latest sinks before the trim, slow the earliest sinks in the
# same round, with a buffer in front of a net whose driver cannot be made smaller or is
# a clock gate, or an SRAM's clock pin whose lead the next lead step can restore; and the stage has ten
# rounds, since the skew steps come only once the leads and slews are settled. Without
# it the stage is that of the earlier releases, which rebuild to their checksums.

set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]

set results [file dirname $::env(FLOW_OUTPUT)]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] sram_lead.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set least 0.2
set most 0.3
set guard 0.03

# instance, master, place and orientation of every pin of each signal net
proc pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }
        dict set places [$net getName] $pins
    }
    return $places
}

# Resizes one level of the buffers that earlier steps put in front of an SRAM's read
# registers, so that its lead, measured now, comes nearest the target without falling
# below the window. The change is the estimate's times the SRAM's gain. The last
# level alone often cannot help, since a larger buffer there loads the one before it.
# Returns the nets to route again.
proc trim_lead {name lead gain target} {
    global least
    foreach {sram sram_pins registers} [sram_clocking] {
        if {$sram eq $name} break
    }
    set levels {}
    set pins $registers
    while {[llength [set level [lead_buffers $pins]]]} {
        lappend levels $level
        set pins [lmap inst $level { get_pins $inst/A }]
    }
    if {![llength $levels]} {
        puts "eco: $name has no lead buffers to resize"
        return {}
    }
    estimate_parasitics -placement
    set estimated [sram_lead $sram_pins $registers]
    set best ""
    set best_distance [expr {abs($lead - $target)}]
    foreach group $levels {
        set sizes [lmap inst $group { get_property [get_cells $inst] ref_name }]
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            if {[lsort -unique $sizes] eq [list $master]} continue
            foreach inst $group { replace_cell $inst $master }
            estimate_parasitics -placement
            set trial [expr {$lead + $gain * ([sram_lead $sram_pins $registers] - $estimated)}]
            set slew [worst_clock_slew [concat $sram_pins $registers]]
            puts [format "eco: %s with %d lead buffers as %s: lead %.3f ns, slew %.3f ns" $name [llength $group] $master $trial $slew]
            if {$trial >= $least + 0.01 && abs($trial - $target) < $best_distance && $slew <= $::sram_lead_max_slew} {
                set best [list $group $master]
                set best_distance [expr {abs($trial - $target)}]
            }
            foreach inst $group size $sizes { replace_cell $inst $size }
        }
    }
    if {$best eq ""} {
        puts "eco: no size of the lead buffers of $name brings its lead nearer [format %.3f $target] ns"
        return {}
    }
    lassign $best group master
    foreach inst $group { replace_cell $inst $master }
    detailed_placement
    return [instance_nets $group]
}

# Makes the lead buffers that drive the latest sinks, an SRAM's read registers, larger,
# so that those sinks come no later than ceiling, while the SRAM's lead, its extracted
# value moved by the estimate's change times the SRAM's gain, stays at least guard inside
# the window and the slew within the lead steps' limit. The latest sinks of a part sit
# behind a few lead buffers of one or two SRAMs, whose mean lead the trim of all its lead
# buffers leaves in the window. Returns the nets to route again.
proc hasten_latest {late_sinks ceiling extracted gains} {
    global least guard
    set by_driver {}
    dict for {pin time} $late_sinks {
        if {$time <= $ceiling} continue
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
        if {![string match sram_lead* [get_full_name $driver]]} {
            puts "eco: [get_full_name $driver] drives a late sink and is no lead buffer"
            continue
        }
        dict lappend by_driver [get_full_name $driver] $time
    }
    if {![dict size $by_driver]} {
        return {}
    }
    set owners {}
    foreach {sram sram_pins registers} [sram_clocking] {
        foreach inst [lead_buffers $registers] {
            dict set owners $inst [list $sram $sram_pins $registers]
        }
    }
    set resized {}
    estimate_parasitics -placement
    dict for {driver times} $by_driver {
        if {![dict exists $owners $driver]} {
            puts "eco: $driver drives no SRAM's read registers"
            continue
        }
        lassign [dict get $owners $driver] sram sram_pins registers
        set gain [expr {[dict exists $gains $sram] ? [dict get $gains $sram] : 1.5}]
        set master [get_property [get_cells $driver] ref_name]
        if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
            puts "eco: $driver ($master) is no sg13g2_buf"
            continue
        }
        set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $driver/X]] -filter "direction == input"]
        set before [lmap pin $sinks { clock_latency $pin }]
        set lead_before [sram_lead $sram_pins $registers]
        set latest [tcl::mathfunc::max {*}$times]
        set choice ""
        foreach larger {2 4 8 16} {
            if {$larger <= $size} continue
            replace_cell $driver sg13g2_buf_$larger
            estimate_parasitics -placement
            set after [lmap pin $sinks { clock_latency $pin }]
            set change [tcl::mathfunc::max {*}[lmap a $after b $before { expr {$a - $b} }]]
            set lead [expr {[dict get $extracted $sram] + $gain * ([sram_lead $sram_pins $registers] - $lead_before)}]
            set slew [worst_clock_slew [concat $sram_pins $sinks]]
            replace_cell $driver $master
            if {$slew > $::sram_lead_max_slew || $lead < $least + $guard} break
            if {$change < -0.005} {
                set choice sg13g2_buf_$larger
                puts [format "eco: %s as %s: latest sink %.3f ns earlier, %s lead %.3f ns" $driver $choice [expr {-$change}] $sram $lead]
                if {$latest + $gain * $change <= $ceiling} break
            }
        }
        estimate_parasitics -placement
        if {$choice ne ""} {
            replace_cell $driver $choice
            lappend resized $driver
        }
    }
    if {![llength $resized]} {
        puts "eco: no lead buffer of the latest sinks could be made larger"
        return {}
    }
    detailed_placement
    return [instance_nets $resized]
}

# Makes the clock buffers that drive the earliest sinks smaller, so that those sinks
# come no earlier than floor, while none of their sinks passes ceiling and the slew
# stays within the lead steps' limit. Each buffer keeps its kind (buffer or inverter).
# Where no smaller size will do, or the driver is a clock gate, a buffer goes in front
# of all the net's sinks (skew_delay). The change is the estimate's. Returns the nets to
# route again.
proc delay_earliest {early_sinks floor ceiling {extracted {}}} {
    global least
    set by_driver {}
    set by_net {}
    set sram_of_net {}
    dict for {pin time} $early_sinks {
        if {$time >= $floor} continue
        set cell [get_cells -of_objects [get_pins $pin]]
        if {$::skew_steps && [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            # An SRAM's clock pin comes later only by a buffer in front of its net, and
            # only so far that its lead, measured, stays within 0.06 ns of the window;
            # the next round's lead step brings it back by buffers at its registers,
            # which are earlier than the latest sinks.
            if {![dict exists $extracted [get_full_name $cell]]} continue
            set net [get_nets -of_objects [get_pins $pin]]
            dict lappend by_net [get_full_name $net] $time
            dict set sram_of_net [get_full_name $net] [get_full_name $cell]
            continue
        }
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set master [get_property $driver ref_name]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master]} {
            if {$::skew_steps} {
                dict lappend by_net [get_full_name $net] $time
            } else {
                puts "eco: [get_full_name $driver] ($master) drives an early sink and is no buffer"
            }
            continue
        }
        dict lappend by_driver [get_full_name $driver] $time
    }
    set resized {}
    set inserted {}
    estimate_parasitics -placement
    dict for {driver times} $by_driver {
        set master [get_property [get_cells $driver] ref_name]
        regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size
        set net [get_nets -of_objects [get_pins $driver/[expr {$kind eq "inv" ? "Y" : "X"}]]]
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        set before [lmap pin $sinks { clock_latency $pin }]
        set earliest [tcl::mathfunc::min {*}$times]
        set choice ""
        set reached 0
        foreach smaller {8 4 2 1} {
            if {$smaller >= $size} continue
            replace_cell $driver sg13g2_${kind}_$smaller
            estimate_parasitics -placement
            set after [lmap pin $sinks { clock_latency $pin }]
            set delay [expr {[tcl::mathfunc::min {*}[lmap a $after b $before { expr {$a - $b} }]]}]
            set latest [expr {[tcl::mathfunc::max {*}[lmap a $after b $before { expr {$a - $b} }]]}]
            set slew [worst_clock_slew $sinks]
            replace_cell $driver $master
            if {$slew > $::sram_lead_max_slew || [tcl::mathfunc::max {*}$times] + $latest > $ceiling} break
            set choice sg13g2_${kind}_$smaller
            puts [format "eco: %s as %s: earliest sink %.3f ns later" $driver $choice $delay]
            if {$earliest + $delay >= $floor} {
                set reached 1
                break
            }
        }
        estimate_parasitics -placement
        if {$choice ne ""} {
            replace_cell $driver $choice
            lappend resized $driver
        }
        if {!$reached && $::skew_steps} {
            dict set by_net [get_full_name $net] $times
        }
    }
    # a buffer in front of a net's sinks, the smallest delay that reaches floor
    dict for {name times} $by_net {
        set net [get_nets $name]
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        set before [lmap pin $sinks { clock_latency $pin }]
        set earliest [tcl::mathfunc::min {*}$times]
        # Each size is tried; the one with the least delay that reaches floor is taken,
        # or else the one with the most delay. The buffer's own delay makes its size
        # matter little, and the smallest is not always the slowest.
        set choice ""
        set reaches {}
        set short {}
        foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
            if {![dict exists $sram_of_net $name] && $master eq "sg13g2_buf_16"} continue
            set buffer [insert_buffer -buffer_cell $master -load_pins $sinks -buffer_name skew_delay -net_name skew_delay]
            estimate_parasitics -placement
            set after [lmap pin $sinks { clock_latency $pin }]
            set delay [tcl::mathfunc::min {*}[lmap a $after b $before { expr {$a - $b} }]]
            set latest [tcl::mathfunc::max {*}[lmap a $after b $before { expr {$a - $b} }]]
            set slew [worst_clock_slew $sinks]
            remove_buffers $buffer
            estimate_parasitics -placement
            if {$slew > $::sram_lead_max_slew || [tcl::mathfunc::max {*}$times] + $latest > $ceiling} continue
            if {[dict exists $sram_of_net $name]} {
                set sram [dict get $sram_of_net $name]
                set lead [expr {[dict get $extracted $sram] - $latest}]
                if {$lead < $least - 0.06} continue
                puts [format "eco: %s lead %.3f ns with %s in front of its clock" $sram $lead $master]
            }
            puts [format "eco: %s behind %s: earliest sink %.3f ns later" $name $master $delay]
            if {$earliest + $delay >= $floor} {
                lappend reaches [list $master $delay]
            } else {
                lappend short [list $master $delay]
            }
        }
        if {[llength $reaches]} {
            set choice [lindex [lsort -real -index 1 $reaches] 0 0]
        } elseif {[llength $short]} {
            set choice [lindex [lsort -real -index 1 -decreasing $short] 0 0]
        }
        if {$choice ne ""} {
            set buffer [insert_buffer -buffer_cell $choice -load_pins $sinks -buffer_name skew_delay -net_name skew_delay]
            lappend inserted [get_full_name $buffer]
        }
    }
    if {![llength $resized] && ![llength $inserted]} {
        puts [expr {$::skew_steps ? "eco: no clock buffer of the earliest sinks could be made smaller or put in front" : "eco: no clock buffer of the earliest sinks could be made smaller"}]
        return {}
    }
    detailed_placement
    return [instance_nets [concat $resized $inserted]]
}

# With SCAN_END_LEAD=none (revision C) each flop that drives a scan_out pad from behind
# SRAM lead buffers, a read register that ends a chain, is clocked from the tree net in
# front of those buffers, before the first round. In func mode its port path starts at
# its clock, and its own read path has more than 3 ns to spare without the
# lead. The lead steps then leave it out (flow/sram_lead.tcl).
proc port_ends_off_leads {} {
    global fillers reports
    set block [ord::get_db_block]
    set moves {}
    foreach name [scan_port_ends] {
        set iterm [[$block findInst $name] findITerm CLK]
        set start [$iterm getNet]
        set net $start
        while 1 {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match sram_lead* [$driver getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $start} {
            lappend moves $iterm $start $net
        }
    }
    if {![llength $moves]} {
        puts "eco: no scan_out flop is behind SRAM lead buffers"
        return
    }
    remove_fillers
    global_route -start_incremental
    set nets {}
    foreach {iterm start net} $moves {
        $iterm disconnect
        $iterm connect $net
        lappend nets [$start getName] [$net getName]
        puts "eco: [[$iterm getInst] getName] clocked from [$net getName] in front of its lead buffers"
    }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco0.rpt
    detailed_route -output_drc $reports/eco_drc0.rpt -verbose 1
    filler_placement $fillers
    global_connect
}
if {[info exists ::env(SCAN_END_LEAD)] && $::env(SCAN_END_LEAD) eq "none"} {
    port_ends_off_leads
}

set skew_steps [expr {[info exists ::env(ECO_SKEW_STEPS)] && $::env(ECO_SKEW_STEPS) eq "1"}]
set rounds [expr {$skew_steps ? 10 : 6}]
# with the skew steps, the part's own skew limit, as the clock report holds it
set max_skew [expr {$skew_steps && [info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set skew_guard 0.03
set gains {}
set last_changes {}
set last_extracted {}
set leads_stuck 0
for {set round 1} {$round <= $rounds} {incr round} {
    # leads measured in a session with the slow corner alone
    write_db $results/6_eco${round}_measure.odb
    set ::env(FLOW_INPUT) $results/6_eco${round}_measure.odb
    set ::env(LEAD_SPEF) $results/6_eco${round}_measure.spef
    set ::env(LEAD_REPORT) $results/6_eco${round}_leads.txt
    exec [info nameofexecutable] -exit [file join $flow_dir lead_measure.tcl] \
        >& $results/6_eco${round}_measure.log
    file delete $results/6_eco${round}_measure.odb
    set leads {}
    set register_latency {}
    set early_sinks {}
    set late_sinks {}
    set skew ""
    set in [open $::env(LEAD_REPORT) r]
    foreach line [split [string trim [read $in]] \n] {
        if {[lindex $line 0] eq "skew" && [llength $line] == 4} {
            lassign $line - skew earliest_sink latest_sink
        } elseif {[lindex $line 0] eq "early" && [llength $line] == 3} {
            dict set early_sinks [lindex $line 1] [lindex $line 2]
        } elseif {[lindex $line 0] eq "late" && [llength $line] == 3} {
            dict set late_sinks [lindex $line 1] [lindex $line 2]
        } elseif {[llength $line] == 3} {
            dict set leads [lindex $line 0] [lindex $line 1]
            dict set register_latency [lindex $line 0] [lindex $line 2]
        } else {
            error "eco: unread line in $::env(LEAD_REPORT): $line"
        }
    }
    close $in
    if {$skew eq ""} {
        error "eco: no clock skew in $::env(LEAD_REPORT)"
    }
    puts [format "eco round %d: clock skew %.3f ns" $round $skew]

    set extracted {}
    set misses 0
    foreach {name sram_pins registers} [sram_clocking] {
        if {![dict exists $leads $name]} {
            error "eco: no lead measured for $name"
        }
        set lead [dict get $leads $name]
        dict set extracted $name $lead
        puts [format "eco round %d: %s leads by %.3f ns extracted" $round $name $lead]
        if {$lead < $least || $lead > $most} {
            incr misses
        }
    }
    if {!$misses || $leads_stuck} {
        # Slew and capacitance: the nets whose pins changed or moved are routed again.
        read_extracted $results/6_eco$round.spef
        set before [pin_places]
        remove_fillers
        global_route -start_incremental
        repair_design -slew_margin 5 -cap_margin 5
        detailed_placement
        set after [pin_places]
        set touched 0
        dict for {name pins} $after {
            if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
                set net [[ord::get_db_block] findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                incr touched
            }
        }
        puts "eco round $round: slew and capacitance repair touched $touched nets"

        # A skew near its limit comes from the registers of an SRAM whose clock is late,
        # which its lead pushes later still. First the lead buffers in front of the
        # latest sinks get a larger size; failing that, all lead buffers of the SRAM whose
        # registers are latest on average get the size that brings the lead nearest the
        # window's low edge; failing that, the earliest sinks' buffers a smaller one.
        if {!$touched && $skew > $max_skew - $skew_guard} {
            set skew_nets {}
            if {$skew_steps} {
                set skew_nets [hasten_latest $late_sinks [expr {$earliest_sink + $max_skew - $skew_guard}] $extracted $gains]
            }
            set latest_sram [lindex [lsort -real -stride 2 -index 1 -decreasing $register_latency] 0]
            if {![llength $skew_nets]} {
                set skew_nets [trim_lead $latest_sram [dict get $extracted $latest_sram] \
                    [expr {[dict exists $gains $latest_sram] ? [dict get $gains $latest_sram] : 1.5}] [expr {$least + $guard}]]
            }
            if {$skew_steps} {
                # the earliest sinks move in the same round, below the latest sink as measured
                lappend skew_nets {*}[delay_earliest $early_sinks [expr {$latest_sink - $max_skew + $skew_guard}] [expr {$latest_sink - 0.02}] $extracted]
                set skew_nets [lsort -unique $skew_nets]
            } elseif {![llength $skew_nets]} {
                set skew_nets [delay_earliest $early_sinks [expr {$latest_sink - $max_skew + $skew_guard}] [expr {$latest_sink - 0.02}]]
            }
            foreach name $skew_nets {
                set net [[ord::get_db_block] findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            set touched [llength $skew_nets]
            puts "eco round $round: clock buffers resized for skew, $touched nets"
        }
        global_route -end_incremental -congestion_report_file $reports/congestion_eco$round.rpt
        if {!$touched} {
            filler_placement $fillers
            global_connect
            break
        }
        detailed_route -output_drc $reports/eco_drc$round.rpt -verbose 1
        filler_placement $fillers
        global_connect
        set last_changes {}
        set last_extracted $extracted
        continue
    }

    # gain of the estimate for each SRAM whose registers the last round moved
    dict for {name change} $last_changes {
        lassign $change register_change sram_change
        if {abs($register_change) > 0.02} {
            set moved [expr {[dict get $extracted $name] - [dict get $last_extracted $name] - $sram_change}]
            set gain [expr {$moved / $register_change}]
            dict set gains $name [expr {min(max($gain, 0.7), 3.0)}]
        }
    }
    set measured {}
    dict for {name lead} $extracted {
        dict set measured $name [list $lead [expr {[dict exists $gains $name] ? [dict get $gains $name] : 1.5}]]
    }

    estimate_parasitics -placement
    remove_fillers
    global_route -start_incremental
    lassign [lead_srams [expr {$least + $guard}] [expr {$most - $guard}] {estimate_parasitics -placement} $measured] touched last_changes
    set last_extracted $extracted

    # A lead that no step can move leaves the later rounds to slew, capacitance and skew.
    if {![llength $touched]} {
        puts "eco round $round: no lead step found, the leads stay as they are"
        set leads_stuck 1
    }

    # a later SRAM clock shortens the hold of the SRAM's inputs
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_eco$round.rpt
    detailed_route -output_drc $reports/eco_drc$round.rpt -verbose 1
    filler_placement $fillers
    global_connect
}
if {$misses} {
    puts "eco: $misses SRAM leads still outside $least to $most ns after $rounds rounds"
}
if {$round > $rounds} {
    puts "eco: the last round's changes were routed but not measured again"
}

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
