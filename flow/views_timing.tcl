# Liberty timing model of the chip at one corner

source [file join [file dirname [info script]] views.tcl]

# One corner a session, since with several loaded a model can take its clock
# latencies from another corner.
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner

# The copy of the functional SDC leaves out the board's driving cell, which belongs
# to the board and not to the chip's input arcs.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views/medll_chip_$corner.spef

# worst path of each group, for the log
report_checks -path_delay min_max -format end -group_path_count 1

write_timing_model -library_name medll_chip_$corner -cell_name medll_chip $views/medll_chip_$corner.lib
mark_generated $views/medll_chip_$corner.lib "/*" "*/"
