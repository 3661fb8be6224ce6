# ===========================================================================
# finish.tcl  -  final DEF, netlist, parasitics and stream set-up
# ===========================================================================

set ::clock_tree_built 1
source flow/corners.tcl
set final_dir $::env(STAGE_DIR)
set design    $::env(DESIGN_NAME)

# ---------------------------------------------------------------------------
# Layout and netlists
# ---------------------------------------------------------------------------

write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# Fill has no function, so the netlist for simulation and equivalence
# leaves it out. The netlist with supplies keeps every cell for LVS.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fill_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $fill_masters $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final_dir/$design.spef
read_spef -corner slow $final_dir/$design.spef
read_spef -corner fast $final_dir/$design.spef
source flow/stage_report.tcl

# ---------------------------------------------------------------------------
# Stream set-up
# ---------------------------------------------------------------------------

# The kit's technology file names no LEF, and its map file by a relative
# path. A copy beside the DEF names both in full, so the stream keeps its
# vias and macro pins.
set file [open $::env(KLAYOUT_TECH)]
set technology [read $file]
close $file

set lef_list ""
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    append lef_list "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_list technology
regsub {<map-file>[^<]*</map-file>} $technology \
    "<map-file>[file normalize $::env(KLAYOUT_MAP)]</map-file>" technology

set file [open $final_dir/klayout.lyt w]
puts -nonewline $file $technology
close $file
