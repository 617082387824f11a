# Synthesis of medll_chip at the slow corner
#   gatesyn tools/synth.tcl OUT_DIR SOURCE_LIST SDC THREADS

lassign $argv out_dir source_list sdc_file threads

set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# libraries, cells first for the time unit
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach kind {1024x32 256x48 256x32 512x32} {
    read_liberty $sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef -library $stdcell/lef/sg13g2_stdcell.lef

# Pads would otherwise be taken as buffers. Tie cells stay free for constants,
# while antenna diodes and fill belong to layout.
set_dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_lgcp_* sg13g2_dlhr* sg13g2_dllr* sg13g2_dlhq* sg13g2_dllrq_1}

# Registers keep their names and polarity, so that the later checks compare them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders for the cell count. Patterns, since a unit that is
# not written yet only warns.
set units {sample_port* channel* dump_writer* ring_arbiter* fit_engine* packet_parser* packet_builder*
           host_rx* host_tx* tap_controller* bist_controller* bist_collar* shift_phase*}
set_keep_hierarchy {*}$units

set sources {}
foreach line [split [read [open $source_list]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
read_rtl -top medll_chip {*}$sources
link_design medll_chip

read_sdc -read_dir /opt/signoff $sdc_file

# Kit cells that the wrappers place (clock gates, clock muxes, pads) stay as written.
set_dont_touch [get_cells -quiet {*u_cell *.u_cell}]

synthesize -effort medium -stages $out_dir/stages

report_cell_usage > $out_dir/cells_by_unit.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist -flat -paths $out_dir/synth.v
