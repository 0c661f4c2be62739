# A buffer between each signal input and the logic it drives
#
# The flow buffers the ports before global placement, but timing-driven
# placement may then hang new buffers and gates on a port's own net, beside
# its input buffer. Each such input gets one buffer of its own again, in front
# of all its loads. Clocks, and inputs whose loads no repair may touch (the
# scan enable and scan inputs), are left as the flow leaves them.

proc buffer_bare_inputs {block} {
    set buffered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set name [$bterm getName]
        if {[string match clk_* $name] || [string match scan_* $name]} continue
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} continue
        }
        if {[llength $loads] == 0} continue
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -buffer_name input_buffer -net_name input_buffer_net
        lappend buffered $name
    }
    puts "Ports: [llength $buffered] inputs buffered again[expr {[llength $buffered] ? ": [join $buffered {, }]" : ""}]"
}
