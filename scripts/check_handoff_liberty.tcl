# Hand-off timing models of cheju_mc, read back

proc fail {message} {
    puts "FAIL handoff Liberty: $message"
    exit 1
}

# Pin names of the abstract
set file [open $::env(HANDOFF_LEF)]
set lef_pins [lsort [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} [read $file]] { set name }]]
close $file
if {![llength $lef_pins]} {
    fail "no pins in $::env(HANDOFF_LEF)"
}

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

# First entry of the clk_core to pix_valid delay table
proc clock_to_output {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern {pin\("pix_valid"\) \{.*?related_pin : "clk_core";.*?cell_rise\([^)]*\) \{\s*values\("([^,"]+)[,"]}
    if {![regexp $pattern $text all delay]} {
        fail "$path has no clk_core to pix_valid arc"
    }
    return $delay
}

# Models, slowest corner first
# The cell is queried by its ports and arcs, because report_lib_cell in
# OpenSTA 3.1.0 crashes on the clock tree arcs of a timing model.
set previous ""
foreach {corner path} $::env(HANDOFF_MODELS) {
    if {[catch {read_liberty $path} error]} {
        fail "$path does not read: $error"
    }
    set cell [get_lib_cells -quiet cheju_mc_$corner/cheju_mc]
    if {$cell eq ""} {
        fail "no cell cheju_mc in library cheju_mc_$corner of $path"
    }
    set names [port_names $cell]
    if {$names ne $lef_pins} {
        set missing [lmap name $lef_pins { if {$name in $names} continue; set name }]
        set extra [lmap name $names { if {$name in $lef_pins} continue; set name }]
        fail "$corner pins differ from the LEF's: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }

    set roles {}
    foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            fail "$corner model has no $role arc"
        }
    }

    # With several corners in one session, every model would get the slow
    # clock-to-output, so each must be faster than the one before.
    set delay [clock_to_output $path]
    if {$previous ne "" && $delay >= [lindex $previous 1]} {
        fail "$corner clock to pix_valid $delay ns, not below [lindex $previous 0] [lindex $previous 1] ns"
    }
    set previous [list $corner $delay]
    puts [format "PASS handoff Liberty %s: %d pins as in the LEF, %d setup, %d hold and %d clock-to-output arcs, clk_core to pix_valid %.3f ns" \
        $corner [llength $names] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}] $delay]
}
