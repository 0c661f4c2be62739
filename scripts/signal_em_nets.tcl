# Clock networks, launch clocks and pin loads of every net, for the signal-net current screen

set started [clock milliseconds]
set table_path $::env(SIGNAL_EM_TABLE)
set shift_ports $::env(SIGNAL_EM_SHIFT_PORTS)

# Layout and libraries
foreach lef $::env(SIGNAL_EM_LEF) {
    read_lef $lef
}
foreach liberty $::env(SIGNAL_EM_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SIGNAL_EM_DEF)

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc activity_name {pin} {
    return [string map {/ .} [plain [get_full_name $pin]]]
}

# Tie cells
# We take the constants before the constraints are read, so that a net held
# only by case analysis, such as scan_en in operation, still counts as switching.
set constant_nets [dict create]
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    foreach driver [sta::net_driver_pins $net] {
        if {[sta::pin_sim_logic_value $driver] in {0 1}} {
            dict set constant_nets [plain [get_full_name $net]] 1
        }
    }
}

# Functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SIGNAL_EM_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

set table [open $table_path w]
puts $table "# record\tname\tkind\tclocks\tpin_ff\tdrivers\tdriver_um"
foreach liberty $::env(SIGNAL_EM_LIBERTY) {
    puts $table "liberty\t$liberty"
}
set func_clocks {}
foreach clock [all_clocks] {
    lappend func_clocks [get_name $clock]
    puts $table [format "clock\t%s\tfunc\t%.4f" [get_name $clock] [expr {[get_property $clock period]}]]
}

# Clock networks
set clock_nets [dict create]
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        dict lappend clock_nets [plain [$net getName]] [get_name $clock]
    }
}
set network_nets [llength [sta::find_all_clk_nets]]
if {$network_nets != [dict size $clock_nets]} {
    error "the clocks' networks hold [dict size $clock_nets] nets, all clock networks $network_nets"
}

# Every register and SRAM clock pin sits on a clock network or on a tie cell.
set tied_pins 0
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [dict exists $clock_nets [plain [get_full_name $net]]]} continue
    if {$net ne "" && [dict exists $constant_nets [plain [get_full_name $net]]]} {
        incr tied_pins
        continue
    }
    error "clock pin [get_full_name $pin] is on no clock network and on no tie cell"
}

# Test controls and their buffer trees
set shift_nets [dict create]
foreach port_name $shift_ports {
    set terminal [[ord::get_db_block] findBTerm $port_name]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
        error "no port $port_name"
    }
    set pending [list [get_nets [[$terminal getNet] getName]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $shift_nets [plain [get_full_name $net]]]} continue
        dict set shift_nets [plain [get_full_name $net]] $port_name
        foreach load [sta::net_load_pins $net] {
            if {[$load is_top_level_port]} continue
            set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
            if {$cell eq ""} continue
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend pending $next
                }
            }
        }
    }
}

# Launch clocks
# A data arrival's tag names the clock that launched it, or "unclocked". The
# timer has no other command for it, so the step stops on a tag of another form.
proc launch_clocks {pin} {
    global func_clocks
    set clocks {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set tag [[$paths next] tag]
                if {![regexp {^\d+ \S+ \S+ (\S+)} $tag -> clock]} {
                    error "cannot read the arrival tag '$tag' at [get_full_name $pin]"
                }
                if {$clock ne "unclocked" && $clock ni $func_clocks} {
                    error "arrival tag at [get_full_name $pin] names no clock: '$tag'"
                }
                lappend clocks $clock
            }
            $paths finish
        }
    }
    return [lsort -unique $clocks]
}

# The driver's place, where the whole of the net's current flows
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc driver_place {pin} {
    global block micron
    if {[$pin is_top_level_port]} {
        set object [$block findBTerm [plain [get_full_name $pin]]]
    } else {
        set object [sta::sta_to_db_inst [$pin instance]]
    }
    if {$object eq "NULL"} {
        error "cannot place the driver [get_full_name $pin]"
    }
    set box [$object getBBox]
    return [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

set scene [sta::cmd_scene]
set counts [dict create clock 0 shift 0 constant 0 signal 0]
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set name [plain [get_full_name $net]]
    set drivers [sta::net_driver_pins $net]
    if {[dict exists $clock_nets $name]} {
        set kind clock
        set clocks [lsort -unique [dict get $clock_nets $name]]
    } else {
        if {[dict exists $shift_nets $name]} {
            set kind shift
        } elseif {[dict exists $constant_nets $name]} {
            set kind constant
        } else {
            set kind signal
        }
        set clocks {}
        foreach driver $drivers {
            lappend clocks {*}[launch_clocks $driver]
        }
        set clocks [lsort -unique $clocks]
    }
    dict incr counts $kind
    set pin_ff [expr {[$net pin_capacitance $scene max] * 1e15}]
    set driver_names [lmap driver $drivers {activity_name $driver}]
    set place [expr {[llength $drivers] ? [driver_place [lindex $drivers 0]] : "-"}]
    puts $table [format "net\t%s\t%s\t%s\t%.5f\t%s\t%s" $name $kind \
        [expr {[llength $clocks] ? [join $clocks ,] : "-"}] $pin_ff \
        [expr {[llength $driver_names] ? [join $driver_names ,] : "-"}] $place]
}

# Shift mode
# The constraints are read again in mode shift only for its clock periods.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SIGNAL_EM_SDC)
foreach clock [all_clocks] {
    puts $table [format "clock\t%s\tshift\t%.4f" [get_name $clock] [expr {[get_property $clock period]}]]
}
puts $table "end"
close $table

puts "signal em nets: [dict get $counts clock] clock nets, [dict get $counts shift] nets of $shift_ports,\
[dict get $counts signal] other signal nets, [dict get $counts constant] tied nets, $tied_pins tied clock pins,\
[expr {([clock milliseconds] - $started) / 1000.0}] s"
