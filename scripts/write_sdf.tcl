source [file join [file dirname [info script]] load_timing.tcl]

# delays of the routed layout for the netlist simulation, on the extracted parasitics
write_sdf -divider . -include_typ $::env(SDF)
puts "sdf: $::env(SDF) written from $::env(DEF) at the $::env(CORNER) corner"
