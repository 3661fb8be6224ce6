# ===========================================================================
# port_times.tcl  -  arrival and required times at every port
# ===========================================================================

# One mode and one corner, read from the hand-off netlist as the chip's
# timer reads it.

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set columns {}
foreach kind {arrival required} {
    foreach side {max min} {
        foreach edge {rise fall} {
            lappend columns ${kind}_${side}_$edge
        }
    }
}

set report [open $::env(VIEW_OUTPUT).tmp w]
puts $report "# view $::env(VIEW_NAME) mode $::env(VIEW_MODE) corner $::env(VIEW_CORNER) constraints $::env(VIEW_CONSTRAINTS)"

# The helper is loaded only under the project's constraints.
if {[llength [info commands at_mean_arrival]]} {
    foreach clock {clk reg_clk} {
        puts $report "# reference $clock [get_full_name [lindex [at_mean_arrival $clock] 3]]"
    }
}

puts $report "port direction $columns"
set ports [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
foreach entry $ports {
    lassign $entry name port
    set values {}
    foreach column $columns {
        lappend values [get_property $port $column]
    }
    puts $report "$name [get_property $port direction] $values"
}
puts $report "# ports [llength $ports]"
close $report
file rename -force $::env(VIEW_OUTPUT).tmp $::env(VIEW_OUTPUT)
