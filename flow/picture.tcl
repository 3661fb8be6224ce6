# ===========================================================================
# picture.tcl  -  layout picture of the whole block
# ===========================================================================

set final_dir $::env(STAGE_DIR)
set design    $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $final_dir/$design.def

save_image -width 1600 $final_dir/$design.png
