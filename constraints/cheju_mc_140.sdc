# Cheju-MC constraints at the specification's 140 MHz core clock, for the
# sign-off and hand-off views of the same layout

set core_period_func 7.142
source [file join [file dirname [file normalize [info script]]] cheju_mc.sdc]
