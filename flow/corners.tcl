# ===========================================================================
# corners.tcl  -  saved stage timed at slow and fast corners
# ===========================================================================

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

define_corners slow fast

read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT_DB)

# The constraints place port delays against the mean clock arrival once the
# tree exists, so every stage after the tree reads them with this flag set.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock and other input pins of the SRAMs.
proc macro_input_pins {} {
    set clock_pins {}
    set data_pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[sta::is_clock $pin]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
    }
    return [list $clock_pins $data_pins]
}
