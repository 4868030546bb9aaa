# ============================================================================
# clock_nets.tcl : check that every clock sink hangs on the tree
# ============================================================================

# The tree builder can leave a small group of registers on its source, a
# port or a clock gate, with no tree cell. Each such net gets one buffer.
proc buffer_bare_clock_nets {buffer} {
    set sinks [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]]
    set nets {}
    foreach pin $sinks {
        # Spare flops hold their clock pin on a tie net
        if {[string match spare_* [get_full_name [get_property $pin instance]]]} continue
        set net [get_nets -of_objects $pin]
        if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
            lappend nets [get_full_name $net]
        }
    }

    set bare 0
    foreach name $nets {
        set net [get_nets $name]
        set driven_by_port [llength [get_ports -quiet -of_objects $net]]
        set cells {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend cells [get_property [get_property $pin instance] ref_name]
        }
        if {!$driven_by_port && [lsearch -glob $cells *lgcp*] < 0} continue
        puts "clock: $name reaches its sinks with no tree cell, buffered"
        insert_buffer -net $name -buffer_cell $buffer
        incr bare
    }
    puts "clock: $bare bare clock nets among [llength $nets]"
}
