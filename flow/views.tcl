# ===========================================================================
# views.tcl  -  abstract LEF or one corner's Liberty model
# ===========================================================================

# With VIEW_CORNER set the session writes that corner's Liberty model, and
# without it the LEF. Each corner needs a session of its own: with several
# corners loaded, a model can take another corner's figures.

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

    # Final stage parasitics
    read_spef -corner $corner $::env(VIEW_SPEF)

    write_timing_model -corner $corner -library_name ${design}_$corner $::env(VIEW_OUTPUT)
}
