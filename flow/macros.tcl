# SRAM placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width 0.48
set halo 20.0

proc sram {name} {
    set insts [get_cells -quiet *$name.u_macro]
    if {[llength $insts] != 1} {
        error "macros: [llength $insts] SRAMs match $name"
    }
    return [odb::dbBlock_findInst [ord::get_db_block] [get_full_name [lindex $insts 0]]]
}

proc size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Places an SRAM with its lower left corner at x y, x on the site grid.
# Every SRAM keeps its pins on a long edge: R0 faces them south, MX north.
proc put {inst x y orientation} {
    global core_left site_width halo
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
    puts [format "macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# North row: four reference lanes flush with the top edge and the corners, pins south
set lanes [lmap index {0 1 2 3} { sram u_ref_mem$index }]
lassign [size [lindex $lanes 0]] lane_width lane_height
set gap [expr {($core_width - 4 * $lane_width) / 3}]
if {$gap < 2 * $halo} {
    error [format "macros: the north row needs %.0f um, the core is %.0f um wide" \
        [expr {4 * $lane_width + 6 * $halo}] $core_width]
}
foreach inst $lanes index {0 1 2 3} {
    put $inst [expr {$core_left + $index * ($lane_width + $gap)}] [expr {$core_top - $lane_height}] R0
}

# Middle row under the fit band: the fifth lane in the centre and the state memory east
# of it, both facing north into the band; the dump ring at the west end facing south.
set fit_band 420.0
if {[info exists ::env(FIT_BAND)] && $::env(FIT_BAND) ne ""} {
    set fit_band $::env(FIT_BAND)
}
set middle_top [expr {$core_top - $lane_height - $fit_band}]
set lane4 [sram u_ref_mem4]
put $lane4 [expr {$core_left + ($core_width - $lane_width) / 2}] [expr {$middle_top - $lane_height}] MX
set state [sram u_state_mem]
lassign [size $state] state_width state_height
set state_x [expr {$core_left + ($core_width + $lane_width) / 2 + 2 * $halo}]
put $state $state_x [expr {$middle_top - $state_height}] MX
set dump [sram u_dump_mem]
lassign [size $dump] dump_width dump_height
put $dump $core_left [expr {$middle_top - $dump_height}] R0

# Outbound FIFO in the east of the south half, flush with the east edge, pins south
set out [sram u_out_mem]
lassign [size $out] out_width out_height
put $out [expr {$core_right - $out_width}] [expr {$core_bottom + $core_height / 4 - $out_height / 2}] R0

# No rows under the SRAMs and their halos. Slivers between the north lanes
# would get no via from the straps, so pieces under 30 um go too.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30.0

write_db $::env(FLOW_OUTPUT)
