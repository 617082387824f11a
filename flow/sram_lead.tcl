# SRAM clock lead over the registers at the SRAM's read data
#
# The tree gives an SRAM's clock pin about the latency of its registers. Each SRAM is to
# lead them by 0.2 to 0.3 ns, for the read path's setup and the SRAM inputs' hold. A lead
# that is short gets buffers in front of the registers' clock pins, one that is long a
# buffer in front of the SRAM's own clock pins.

# latency at a pin in functional mode at the slow corner, midway between early and late
proc clock_latency {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    if {![regexp {\(clk_group\d \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "sram_lead: no rising core clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_latency $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# The flops that drive the scan_out pads, found from each pad's core-side input back
# through buffers and inverters. Returns their instance names.
proc scan_port_ends {} {
    set ends {}
    foreach port [get_ports scan_out*] {
        set pads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]] -filter "ref_name =~ sg13g2_IOPad*"]
        if {[llength $pads] != 1} {
            error "sram_lead: [get_full_name $port] has [llength $pads] pad cells"
        }
        set pin [get_pins [get_full_name $pads]/c2p]
        while 1 {
            set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $drivers] != 1} {
                error "sram_lead: [get_full_name $pin] has [llength $drivers] drivers"
            }
            set cell [get_cells -of_objects $drivers]
            set master [get_property $cell ref_name]
            if {[string match sg13g2_sdf* $master]} {
                lappend ends [get_full_name $cell]
                break
            }
            if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                error "sram_lead: [get_full_name $port] is driven through [get_full_name $cell] ($master)"
            }
            set pin [get_pins [get_full_name $cell]/A]
        }
    }
    return $ends
}

# every SRAM instance with its clock pins and the clock pins of its read registers
#
# With SCAN_END_LEAD=none, which the ECO stage of revision C is given, a read register
# that drives a scan_out pad is left out: that stage clocks it in front of its lead
# buffers (flow/eco.tcl), and the lead steps neither count it in its SRAM's lead nor
# buffer it again. In func mode its port path starts at its clock; with the lead
# buffers of the first layout of release 1.6, and the skew steps that moved them with
# their SRAM, that path read +0.127 ns against revision C's goal of +0.20 ns. Its own
# read path gives up the lead from a slack of more than 3 ns.
proc sram_clocking {} {
    set unled [expr {[info exists ::env(SCAN_END_LEAD)] && $::env(SCAN_END_LEAD) eq "none"}]
    if {$unled && ![info exists ::sram_scan_port_ends]} {
        set ::sram_scan_port_ends [scan_port_ends]
    }
    set result {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $macro]
        set wrapper [string range $name 0 [string last . $name]-1]
        set registers [get_pins -of_objects [get_cells $wrapper.read_data*] -filter "name == CLK"]
        if {$unled} {
            set registers [lmap pin $registers {
                if {[get_full_name [get_cells -of_objects $pin]] in $::sram_scan_port_ends} continue
                set pin
            }]
        }
        if {![llength $registers]} {
            error "sram_lead: no read data registers in $wrapper"
        }
        lappend result $name [get_pins $name/A*_CLK] $registers
    }
    return $result
}

proc sram_lead {sram_pins registers} {
    expr {[mean_latency $registers] - [clock_latency [lindex $sram_pins 0]]}
}

# One buffer in front of a set of clock pins, one for each net that drives them.
# Returns the new buffers.
proc buffer_clock_pins {pins master} {
    set by_net {}
    foreach pin $pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set buffers {}
    dict for {net net_pins} $by_net {
        lappend buffers [insert_buffer -buffer_cell $master -load_pins $net_pins -buffer_name sram_lead -net_name sram_lead]
    }
    # remove_buffers with no argument would strip every buffer in the design
    if {![llength $buffers]} {
        error "sram_lead: no buffer inserted"
    }
    return $buffers
}

# nets on the pins of some instances, given by name
proc instance_nets {names} {
    set nets {}
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return $nets
}

# buffers of earlier steps that drive some pins
proc lead_buffers {pins} {
    set buffers {}
    foreach pin $pins {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            if {[string match sram_lead* [get_full_name $inst]]} {
                lappend buffers [get_full_name $inst]
            }
        }
    }
    return [lsort -unique $buffers]
}

# worst slew at some clock pins, at the slow corner
proc worst_clock_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# A step must leave every clock pin of the SRAM and its registers within this slew
# (ns, slow corner). Sign-off holds clock pins to 150 ps at the typical corner, about
# 0.25 ns at the slow one; a weak buffer before eight registers reached 0.28 ns.
set ::sram_lead_max_slew 0.2

# The tree stage with early SRAM branches clears this, and lists the SRAMs whose
# registers may still take lead buffers. Later stages may buffer any SRAM's registers
# whose lead falls short.
if {![info exists ::sram_lead_register_side]} {
    set ::sram_lead_register_side 1
}
if {![info exists ::sram_lead_register_srams]} {
    set ::sram_lead_register_srams {}
}

# Moves each SRAM's lead towards the middle of least..most (ns) while it lies outside,
# a step at a time. A step is a new buffer in front of the registers (for a short lead)
# or of the SRAM's clock pins (for a long one), or another size for the buffers that
# earlier steps put in front of the registers. Each is tried on the parasitics that
# estimate sets and taken out again, and the one that comes nearest the middle is kept.
# measured maps an SRAM to a lead measured on better parasitics than the estimate and a
# gain for the register side: a change there is taken as gain times the estimate's.
# Returns the nets whose pins changed and, for each SRAM, the estimated changes on the
# register side and on the SRAM side.
proc lead_srams {least most estimate {measured {}}} {
    set middle [expr {($least + $most) / 2}]
    set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
    set touched {}
    set changes {}
    eval $estimate
    foreach {name sram_pins registers} [sram_clocking] {
        set estimated [sram_lead $sram_pins $registers]
        set lead $estimated
        set gain 1.0
        if {[dict exists $measured $name]} {
            lassign [dict get $measured $name] lead gain
        }
        set register_change 0.0
        set sram_change 0.0
        for {set step 0} {$step < 3 && ($lead < $least || $lead > $most)} {incr step} {
            set best ""
            set best_distance [expr {abs($lead - $middle)}]

            # new buffers
            if {$lead < $least && !$::sram_lead_register_side && $name ni $::sram_lead_register_srams} {
                puts [format "sram_lead: %s leads by %.3f ns, short, and its registers stay as built" $name $lead]
                break
            }
            if {$lead < $least} {
                lassign [list $registers $gain] pins scale
            } else {
                lassign [list $sram_pins 1.0] pins scale
            }
            foreach master [lrange $masters 0 3] {
                set buffers [buffer_clock_pins $pins $master]
                eval $estimate
                set change [expr {[sram_lead $sram_pins $registers] - $estimated}]
                set trial [expr {$lead + $scale * $change}]
                set slew [worst_clock_slew [concat $sram_pins $registers]]
                if {abs($trial - $middle) < $best_distance && $slew <= $::sram_lead_max_slew} {
                    set best [list insert $pins $master $scale $change]
                    set best_distance [expr {abs($trial - $middle)}]
                }
                remove_buffers {*}$buffers
                eval $estimate
            }

            # other sizes for the register buffers of earlier steps
            set group [lead_buffers $registers]
            if {[llength $group]} {
                set sizes [lmap inst $group { get_property [get_cells $inst] ref_name }]
                foreach master $masters {
                    if {[lsort -unique $sizes] eq [list $master]} continue
                    foreach inst $group { replace_cell $inst $master }
                    eval $estimate
                    set change [expr {[sram_lead $sram_pins $registers] - $estimated}]
                    set trial [expr {$lead + $gain * $change}]
                    set slew [worst_clock_slew [concat $sram_pins $registers]]
                    if {abs($trial - $middle) < $best_distance && $slew <= $::sram_lead_max_slew} {
                        set best [list resize $group $master $gain $change]
                        set best_distance [expr {abs($trial - $middle)}]
                    }
                    foreach inst $group size $sizes { replace_cell $inst $size }
                }
                eval $estimate
            }

            if {$best eq ""} break
            lassign $best action objects master scale change
            if {$action eq "insert"} {
                lappend touched {*}[instance_nets [lmap buffer [buffer_clock_pins $objects $master] { get_full_name $buffer }]]
            } else {
                foreach inst $objects { replace_cell $inst $master }
                lappend touched {*}[instance_nets $objects]
            }
            if {$objects ne $sram_pins} {
                set register_change [expr {$register_change + $change}]
            } else {
                set sram_change [expr {$sram_change + $change}]
            }
            eval $estimate
            set estimated [sram_lead $sram_pins $registers]
            set lead [expr {$lead + $scale * $change}]
        }
        dict set changes $name [list $register_change $sram_change]
        puts [format "sram_lead: %s leads its registers by %.3f ns" $name $lead]
    }
    return [list [lsort -unique $touched] $changes]
}
