source [file join [file dirname [info script]] setup.tcl]

write_verilog $::env(FLAT_NETLIST)
