# ===========================================================================
# open.tcl  -  views and design of a layout stage
# ===========================================================================

# Settings of the tool that runs the stage, where it needs any.
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(STAGE_INPUT_DB)]} {
    read_db $::env(STAGE_INPUT_DB)
} else {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_NAME)
}

if {[info exists ::env(FLOW_SDC)]} {
    read_sdc $::env(FLOW_SDC)
}
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
