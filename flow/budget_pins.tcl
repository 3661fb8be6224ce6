# ===========================================================================
# budget_pins.tcl  -  reference pins of the port budgets
# ===========================================================================

# The slow and the fast corner are loaded together, so that at_mean_arrival
# picks the register nearest the mean clock arrival at both. A chip's timer
# reads the written pin at either corner.

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set corners $::env(VIEW_CORNERS)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_INPUT_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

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
