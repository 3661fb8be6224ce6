# ===========================================================================
# gate_checks.tcl  -  enable checks of the clock gates
# ===========================================================================

source eco/common.tcl

# ---------------------------------------------------------------------------
# Enable pins
# ---------------------------------------------------------------------------

set enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        lappend enables [get_pins [$inst getName]/GATE]
    }
}
if {![llength $enables]} {
    error "gate checks: no instance of $::env(CLOCK_GATE_CELL)"
}
figure clock_gates [llength $enables]

# ---------------------------------------------------------------------------
# Setup and hold of each mode at both corners
# ---------------------------------------------------------------------------

# One path per enable pin. The gate's latch times its enable against the
# clock at the gate, so the paths end at the enable pins.
set failing 0
foreach mode $modes {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -to $enables -path_delay $delay -scenes ${mode}_$corner \
                           -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
            if {![llength $paths]} {
                error "gate checks: no $check path to an enable pin in $mode at the $corner corner"
            }
            set worst 1e30
            set misses 0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    incr misses
                }
            }
            figure gate_${check}_${mode}_${corner}_paths [llength $paths]
            figure gate_${check}_${mode}_${corner}_wns_ns [format %.3f $worst]
            figure gate_${check}_${mode}_${corner}_failing $misses
            incr failing $misses
        }
    }
}

write_figures $::env(GATE_CHECKS_FILE) w
if {$failing} {
    error "gate checks: $failing enable checks miss"
}
