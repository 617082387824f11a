# SRAM clock lead over the registers at the SRAM's read data
#
# The tree gives an SRAM's clock pin about the latency of its registers. Each SRAM is to
# lead them by 0.2 to 0.3 ns, for the read path's setup and the SRAM inputs' hold, so the
# registers' leaf nets get buffers in front of their clock pins until the lead is reached.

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

# Buffers each SRAM's read registers until they trail its clock pin by least (ns).
# estimate is the command that updates the parasitics after each round.
proc lead_srams {least estimate} {
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $macro]
        set wrapper [string range $name 0 [string last . $name]-1]
        set sram_pin [get_pins $name/A_CLK]
        set registers [get_pins -of_objects [get_cells $wrapper.read_data*] -filter "name == CLK"]
        if {![llength $registers]} {
            error "sram_lead: no read data registers in $wrapper"
        }
        for {set round 0} {$round < 4} {incr round} {
            set lead [expr {[mean_latency $registers] - [clock_latency $sram_pin]}]
            if {$lead >= $least} break
            set master [expr {$least - $lead > 0.3 ? "sg13g2_buf_1" : "sg13g2_buf_4"}]
            set by_net {}
            foreach pin $registers {
                dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
            }
            dict for {net pins} $by_net {
                insert_buffer -buffer_cell $master -load_pins $pins -buffer_name sram_lead -net_name sram_lead
            }
            eval $estimate
        }
        puts [format "sram_lead: %s leads its registers by %.3f ns" $name $lead]
    }
}
