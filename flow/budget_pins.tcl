# ===========================================================================
# budget_pins.tcl  -  reference pins of the port budgets at one corner
# ===========================================================================

# One corner a session, as sign-off reads the SDC, because the helper picks
# the register nearest the mean clock arrival of the corners loaded.

source [file join [file dirname [info script]] view_session.tcl]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins_file [open $::env(VIEW_OUTPUT).tmp w]
foreach clock {clk reg_clk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival $clock gave '$words', without a reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    if {[llength [get_pins $pin]] != 1} {
        error "the reference pin $pin of $clock does not name exactly one pin"
    }
    puts $pins_file "$clock $pin"
    puts "reference pin of $clock: $pin"
}
close $pins_file
file rename -force $::env(VIEW_OUTPUT).tmp $::env(VIEW_OUTPUT)
