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

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set picture $final_dir/$design.png
if {[info exists ::env(PICTURE_FILE)]} {
    set picture $::env(PICTURE_FILE)
}
save_image -width $width $picture
