suppress_message STA 1212
set views $::env(SHIFT_VIEWS)
read_lef $::env(TECH_LEF)
foreach lef $::env(KIT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(KIT_LIB_FILES) {
    read_liberty $lib
}
read_verilog $views/txeq.v
link_design txeq
read_spef $views/txeq.spef
read_sdc $::env(SHIFT_SDC)

# every register clock pin needs a clock and a rising edge in shift, since a gate whose test enable
# is held high passes no edge in the timer
set pins [all_registers -clock_pins]
set unclocked {}
set no_edge {}
foreach pin $pins {
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || abs($rise) > 1e20} {
        lappend no_edge [get_full_name $pin]
    }
}
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained [regexp -all -line {^  \S} $setup_text]

puts "shift clocks: [llength $pins] register clock pins, [llength $unclocked] without a clock,\
      [llength $no_edge] without a rising edge, $unconstrained unconstrained endpoints"
foreach pin [lrange [concat $unclocked $no_edge] 0 9] {
    puts "shift clocks: no edge at $pin"
}
if {[llength $pins] == 0 || [llength $unclocked] || [llength $no_edge] || $unconstrained} {
    puts "shift clocks: FAIL"
    exit 1
}
puts "shift clocks: PASS"
