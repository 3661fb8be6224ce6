# ===========================================================================
# extract.tcl  -  routed parasitics at the slow, typical and fast corners
# ===========================================================================

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set design      $::env(DESIGN_NAME)
set extract_dir $::env(EXTRACT_DIR)
file mkdir $extract_dir

read_db $::env(STAGE_INPUT_DB)

# ---------------------------------------------------------------------------
# Nominal extraction
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $extract_dir/${design}_typ.spef

# ---------------------------------------------------------------------------
# Slow and fast corners
# ---------------------------------------------------------------------------

# The kit ships nominal rules only. Maximum and minimum RC are the nominal
# extraction with every capacitance, couplings included, scaled by the
# spread of the kit's other rule sets. The scale goes on the *C_UNIT line,
# so resistances and the rest of the file stay exactly as extracted.
set capacitance_scales {slow 1.12 fast 0.88}

foreach {corner scale} $capacitance_scales {
    set source [open $extract_dir/${design}_typ.spef]
    set target [open $extract_dir/${design}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $target "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
            break
        }
        puts $target $line
    }
    if {!$scaled} {
        error "extract: no *C_UNIT line in ${design}_typ.spef"
    }
    fcopy $source $target
    close $source
    close $target
    puts [format "extract: %-4s capacitance x %.2f" $corner $scale]
}
