# ===========================================================================
# views.tcl  -  abstract LEF or one corner's Liberty model
# ===========================================================================

# With VIEW_CORNER set the session writes that corner's Liberty model and
# clock insertion delay, and without it the LEF. Each corner needs a session
# of its own: with several corners loaded, a model can take another corner's
# figures.

# Settings of the tool that runs the session, where it needs any
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set design $::env(DESIGN_NAME)

if {![info exists ::env(VIEW_CORNER)]} {

    # -----------------------------------------------------------------------
    # Abstract LEF
    # -----------------------------------------------------------------------

    read_db $::env(STAGE_INPUT_DB)

    # Each layer that the block uses is blocked over the whole die, so
    # TopMetal2 stays free for the top's straps.
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)

} else {

    # -----------------------------------------------------------------------
    # Liberty model
    # -----------------------------------------------------------------------

    set corner $::env(VIEW_CORNER)

    define_corners $corner
    foreach lib $::env(VIEW_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_db $::env(STAGE_INPUT_DB)

    # Port delays against the tree's mean arrival
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # The corner's own parasitics
    read_spef -corner $corner $::env(VIEW_SPEF)

    puts "clk period [get_property [get_clocks clk] period] ns"

    write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_OUTPUT)

    # -----------------------------------------------------------------------
    # Clock insertion delay
    # -----------------------------------------------------------------------

    # Rising-edge registers, and the SRAM clock pins as a group of their
    # own (clk_sram). Each arrival is taken midway between early and late,
    # which cancels the derates.
    set block [ord::get_db_block]
    set latency_file [open $::env(VIEW_LATENCY) w]
    foreach group {clk reg_clk clk_sram} {
        set clock [expr {$group eq "reg_clk" ? "reg_clk" : "clk"}]
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {[[$inst getMaster] isBlock] != ($group eq "clk_sram")} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $latency_file [format "%-8s %-16s %9.3f %9d %8.3f %8.3f %8.3f" \
            $group $corner [get_property [get_clocks $clock] period] [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
    close $latency_file
}
