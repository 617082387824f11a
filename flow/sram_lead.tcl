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

# every SRAM instance with its clock pins and the clock pins of its read registers
proc sram_clocking {} {
    set result {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $macro]
        set wrapper [string range $name 0 [string last . $name]-1]
        set registers [get_pins -of_objects [get_cells $wrapper.read_data*] -filter "name == CLK"]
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

# nets on the pins of some instances
proc instance_nets {instances} {
    set nets {}
    foreach inst $instances {
        foreach iterm [[[ord::get_db_block] findInst [get_full_name $inst]] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    return $nets
}

# Moves each SRAM's lead towards the middle of least..most (ns) while it lies outside,
# a buffer at a time. Each step tries every candidate cell on the parasitics that
# estimate sets, takes it out again, and keeps the one that comes nearest the middle.
# A short lead delays the registers, a long one the SRAM. offsets maps an SRAM to what is
# to be added to the estimated lead, for leads measured on better parasitics than the
# estimate. Returns the nets whose pins changed.
proc lead_srams {least most estimate {offsets {}}} {
    set middle [expr {($least + $most) / 2}]
    set touched {}
    eval $estimate
    foreach {name sram_pins registers} [sram_clocking] {
        set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
        set lead [expr {[sram_lead $sram_pins $registers] + $offset}]
        for {set step 0} {$step < 3 && ($lead < $least || $lead > $most)} {incr step} {
            set pins [expr {$lead < $least ? $registers : $sram_pins}]
            set best ""
            set best_distance [expr {abs($lead - $middle)}]
            foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1} {
                set buffers [buffer_clock_pins $pins $master]
                eval $estimate
                set trial [expr {[sram_lead $sram_pins $registers] + $offset}]
                if {abs($trial - $middle) < $best_distance} {
                    set best $master
                    set best_distance [expr {abs($trial - $middle)}]
                }
                remove_buffers {*}$buffers
                eval $estimate
            }
            if {$best eq ""} break
            set buffers [buffer_clock_pins $pins $best]
            lappend touched {*}[instance_nets $buffers]
            eval $estimate
            set lead [expr {[sram_lead $sram_pins $registers] + $offset}]
        }
        puts [format "sram_lead: %s leads its registers by %.3f ns" $name $lead]
    }
    return [lsort -unique $touched]
}
