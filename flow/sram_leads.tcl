# ===========================================================================
# sram_leads.tcl  -  clock lead of each SRAM over the registers that
#                    capture its read data, at one corner
# ===========================================================================

# A session of its own for each corner, so that every arrival is of that
# corner alone. Wires are estimated from placement, or from the global
# route if the stage has one, or read from LEAD_SPEF. For each macro:
# the clock arrival at its clock pins, the earliest and latest clock
# arrival at its capture registers (the ends of paths from the macro), the
# lead (earliest capture arrival less the macro's latest), the worst setup
# and hold slack of its read paths and of its input paths.

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set corner $::env(LEAD_CORNER)
switch -- $corner {
    slow { set libs [concat [list $::env(SLOW_LIB)] $::env(MACRO_SLOW_LIBS)] }
    fast { set libs [concat [list $::env(FAST_LIB)] $::env(MACRO_FAST_LIBS)] }
    default { error "sram_leads: corner $corner is neither slow nor fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

if {[info exists ::env(LEAD_SPEF)] && $::env(LEAD_SPEF) ne ""} {
    read_spef $::env(LEAD_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement"
}

set block [ord::get_db_block]

proc mean_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc worst_slack {paths} {
    set worst 1e30
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst >= 1e29 ? "none" : [format %.3f $worst]}]
}

set output [open $::env(LEAD_REPORT) w]
puts $output "# SRAM clock leads at the $corner corner, wires from $wires, clk period [get_property [get_clocks clk] period] ns"
puts $output [format "%-40s %-32s %8s %8s %8s %8s %9s %9s %9s %9s" \
    macro master clock_ns cap_min cap_max lead_ns read_setup read_hold in_setup in_hold]

set leads {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set cell [get_cells $name]
    set clock_pins {}
    set out_pins {}
    set in_pins {}
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [sta::is_clock $pin]} {
            lappend clock_pins $pin
        } elseif {$direction eq "input"} {
            lappend in_pins $pin
        } elseif {$direction eq "output"} {
            lappend out_pins $pin
        }
    }
    set clock_arrival -1e30
    foreach pin $clock_pins {
        set clock_arrival [expr {max($clock_arrival, [mean_arrival $pin])}]
    }

    # Read paths and the registers at their ends
    set read_setup [find_timing_paths -path_delay max -through $out_pins \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set read_hold [find_timing_paths -path_delay min -through $out_pins \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set capture {}
    foreach path $read_setup {
        set end_pin [get_property $path endpoint]
        set end_inst [get_property $end_pin instance]
        foreach pin [get_pins -of_objects $end_inst] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                lappend capture [mean_arrival $pin]
            }
        }
    }
    if {![llength $capture]} {
        set cap_min none
        set cap_max none
        set lead none
    } else {
        set cap_min [format %.3f [tcl::mathfunc::min {*}$capture]]
        set cap_max [format %.3f [tcl::mathfunc::max {*}$capture]]
        set lead [format %.3f [expr {$cap_min - $clock_arrival}]]
        lappend leads [list $name $lead]
    }

    # Input paths into the macro's other pins
    set in_setup [find_timing_paths -path_delay max -to $in_pins \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set in_hold [find_timing_paths -path_delay min -to $in_pins \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]

    puts $output [format "%-40s %-32s %8.3f %8s %8s %8s %9s %9s %9s %9s" \
        $name [[$inst getMaster] getName] $clock_arrival $cap_min $cap_max $lead \
        [worst_slack $read_setup] [worst_slack $read_hold] [worst_slack $in_setup] [worst_slack $in_hold]]
}
close $output
puts "sram_leads: [llength $leads] macros with capture registers, report in $::env(LEAD_REPORT)"
