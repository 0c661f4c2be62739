# Hand-off timing models of cheju_mc, read back

proc fail {message} {
    puts "FAIL handoff Liberty: $message"
    exit 1
}

# Pin names and outline of the abstract
set file [open $::env(HANDOFF_LEF)]
set lef [read $file]
close $file
set lef_pins [lsort [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] { set name }]]
if {![llength $lef_pins]} {
    fail "no pins in $::env(HANDOFF_LEF)"
}
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $lef all width height]} {
    fail "no outline in $::env(HANDOFF_LEF)"
}
set outline [expr {$width * $height}]

proc port_names {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] bus_name]
            }
            $members finish
        } else {
            lappend names [$port bus_name]
        }
    }
    $ports finish
    return [lsort $names]
}

# First entry of each clock-to-output table, by output, clock, arc and edge
proc clock_to_output {path} {
    set file [open $path]
    set delays {}
    set pin ""
    set type ""
    set edge ""
    while {[gets $file line] >= 0} {
        regexp {^        related_pin : "([^"]+)";$} $line all clock
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line all pin]} {
            set arc 0
        } elseif {[regexp {^      timing\(\) \{$} $line]} {
            set type ""
        } elseif {[regexp {^        timing_type : (\S+);$} $line all type] && $type eq "rising_edge"} {
            incr arc
        } elseif {$type eq "rising_edge" && [regexp {^        cell_(rise|fall)\(} $line all found]} {
            set edge $found
        } elseif {$edge ne "" && [regexp {^\s*values\("([^,"]+)[,"]} $line all delay]} {
            dict set delays [list $pin $clock $arc $edge] $delay
            set edge ""
        }
    }
    close $file
    dict for {key delay} $delays {
        lassign $key pin clock arc
        foreach edge {rise fall} {
            if {![dict exists $delays [list $pin $clock $arc $edge]]} {
                fail "$path has no cell_$edge table in arc $arc from $clock to $pin"
            }
        }
    }
    if {![dict exists $delays {pix_valid clk_core 1 rise}]} {
        fail "$path has no clk_core to pix_valid arc"
    }
    return $delays
}

# Models of each mode, slowest corner first
# The cell is queried by its ports and arcs, because report_lib_cell in
# OpenSTA 3.1.0 crashes on the clock tree arcs of a timing model.
set previous {}
set count 0
foreach {mode corner path} $::env(HANDOFF_MODELS) {
    set model "$mode $corner"
    if {[catch {read_liberty $path} error]} {
        fail "$path does not read: $error"
    }
    set cell [get_lib_cells -quiet cheju_mc_${mode}_$corner/cheju_mc]
    if {$cell eq ""} {
        fail "no cell cheju_mc in library cheju_mc_${mode}_$corner of $path"
    }
    set names [port_names $cell]
    if {$names ne $lef_pins} {
        set missing [lmap name $lef_pins { if {$name in $names} continue; set name }]
        set extra [lmap name $names { if {$name in $lef_pins} continue; set name }]
        fail "$model pins differ from the LEF's: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }

    # Area of the outline
    set area [get_property $cell area]
    if {$area eq "" || abs($area - $outline) > 1e-4 * $outline} {
        fail [format "%s area %.1f um2, not the outline's %.1f um2" $model [expr {$area eq "" ? 0 : $area}] $outline]
    }

    # Clock pins, and the arcs of each clock
    foreach clock {clk_core clk_ring} {
        if {![get_property [get_lib_pins cheju_mc_${mode}_$corner/cheju_mc/$clock] is_clock]} {
            fail "$model pin $clock is no clock"
        }
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from eq "NULL"} continue
        dict incr arcs "[$arc_set role] [$from bus_name]"
    }
    foreach clock {clk_core clk_ring} {
        foreach role {setup hold {Reg Clk to Q}} {
            if {![dict exists $arcs "$role $clock"]} {
                fail "$model has no $role arc of $clock"
            }
        }
    }

    # With several corners in one session, every model would get the slow
    # clock-to-output, so each arc must be faster than at the corner before.
    set delays [clock_to_output $path]
    if {[dict exists $previous $mode]} {
        lassign [dict get $previous $mode] previous_corner previous_delays
        if {[lsort [dict keys $delays]] ne [lsort [dict keys $previous_delays]]} {
            fail "$model clock-to-output arcs differ from the $previous_corner model's"
        }
        dict for {key delay} $delays {
            if {$delay >= [dict get $previous_delays $key]} {
                fail "$model clock to [lindex $key 0] $delay ns, not below $previous_corner [dict get $previous_delays $key] ns"
            }
        }
    }
    dict set previous $mode [list $corner $delays]
    puts [format "model %s: %d pins as in the LEF, area %.0f um2, clk_core %d setup, %d hold, %d clock-to-output arcs, clk_ring %d, %d, %d, clk_core to pix_valid %.3f ns, %d clock-to-output tables" \
        $model [llength $names] $area \
        [dict get $arcs "setup clk_core"] [dict get $arcs "hold clk_core"] [dict get $arcs "Reg Clk to Q clk_core"] \
        [dict get $arcs "setup clk_ring"] [dict get $arcs "hold clk_ring"] [dict get $arcs "Reg Clk to Q clk_ring"] \
        [dict get $delays {pix_valid clk_core 1 rise}] [dict size $delays]]
    incr count
}
if {!$count} {
    fail "no models named"
}
puts "PASS handoff Liberty: $count models read, each with its clocks, their arcs and the outline's area, and every clock-to-output arc faster than at the corner before"
