# Synthesis as synth.tcl, which also writes the netlist with each kept unit as a module
#   gatesyn tools/synth_units.tcl OUT_DIR SOURCE_LIST SDC THREADS

source [file join [file dirname [info script]] synth.tcl]
write_netlist [lindex $argv 0]/synth_units.v
