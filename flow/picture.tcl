# Picture of the chip from a DEF, with the supply grid hidden and the SRAMs named

set_thread_count $::env(FLOW_THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach kind {1024x32 256x48 256x32 512x32} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
}
read_def $::env(FLOW_DEF)

# The top metals carry only the ring and straps, and the supply nets hold the
# Metal5 straps over the SRAMs and the Metal1 rails, which would cover the signals.
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# SRAMs by their wrapper's instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color black -size 16 [lindex [split [$inst getName] .] end-1]
}

# With FLOW_HIGHLIGHT, a file of net names, every other signal and clock net is hidden
# and those nets are drawn highlighted, with all their wiring.
if {[info exists ::env(FLOW_HIGHLIGHT)] && $::env(FLOW_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    set names [open $::env(FLOW_HIGHLIGHT)]
    set count 0
    foreach name [split [read $names] "\n"] {
        if {$name eq ""} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            error "picture: no net $name in $::env(FLOW_DEF)"
        }
        gui::highlight_net $name 0
        incr count
    }
    close $names
    if {$count == 0} {
        error "picture: no net named in $::env(FLOW_HIGHLIGHT)"
    }
    puts "picture: $count nets highlighted"
}

# Without -area the offscreen window has no size yet and the image is not written.
set die [$block getDieArea]
gui::fit
save_image -area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$edge / double($dbu)} }] \
    -width 1000 $::env(FLOW_IMAGE)
