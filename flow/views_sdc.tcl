# Constraints of one mode as the timer holds them on the signed-off netlist

source [file join [file dirname [info script]] views.tcl]

read_corner_liberty slow_1p08V_125C
read_sdc [file join [file dirname [info script]] .. constraints $::env(VIEWS_MODE).sdc]
write_sdc $views/medll_chip_$::env(VIEWS_MODE).sdc
mark_generated $views/medll_chip_$::env(VIEWS_MODE).sdc "#" ""
