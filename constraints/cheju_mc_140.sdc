# Cheju-MC constraints at the specification's 140 MHz core clock, for the
# sign-off and hand-off views of the same layout

set core_period_func 7.142

# The layout flow reads a copy of this file from its results folder, so the
# base file is then found beside the original, which CONSTRAINTS names.
set base_constraints [file join [file dirname [file normalize [info script]]] cheju_mc.sdc]
if {![file exists $base_constraints] && [info exists ::env(CONSTRAINTS)]} {
    set base_constraints [file join [file dirname $::env(CONSTRAINTS)] cheju_mc.sdc]
}
source $base_constraints
