# Bad case for the east budget check: the functional constraints, then the neighbour's edge 1 ns
# later than the constraints' figure, so the app outputs miss hold at the fast corner
source [file join [file dirname [info script]] ../../constraints/func.sdc]

if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) eq "fast"} {
    set_output_delay {*}$core_edge -min [expr {-1.0 - $east_lag}] $app_outputs
}
