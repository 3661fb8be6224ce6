# ===========================================================================
# port_times.tcl  -  arrival and required times at every port
# ===========================================================================

# One mode and one corner, read from the hand-off netlist as the chip's
# timer reads it.

source [file join [file dirname [info script]] view_session.tcl]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# {rise {early late} fall {early late}} of every clock edge that the report
# lists, from OpenSTA's report_arrival or report_required
proc port_delays {command port} {
    with_output_to_variable text [list $command -digits 6 $port]
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(?:\(\S+ [v^]\) )?r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> rise_early rise_late fall_early fall_late]} {
            error "$command [get_full_name $port]: cannot read '$line'"
        }
        lappend found [list rise [list $rise_early $rise_late] fall [list $fall_early $fall_late]]
    }
    return $found
}

# Arrivals take the latest late and earliest early value, requireds the
# tightest of each. A side without a path is INF, as the comparer expects.
proc port_columns {port} {
    set values {}
    foreach kind {arrival required} {
        set lines [port_delays report_$kind $port]
        foreach side {max min} index {1 0} {
            foreach edge {rise fall} {
                set times {}
                foreach line $lines {
                    set time [lindex [dict get $line $edge] $index]
                    if {$time ne "---"} { lappend times $time }
                }
                set latest [expr {($kind eq "arrival") == ($side eq "max")}]
                if {![llength $times]} {
                    lappend values [expr {$latest ? "-INF" : "INF"}]
                } else {
                    lappend values [format %.6f [tcl::mathfunc::[expr {$latest ? "max" : "min"}] {*}$times]]
                }
            }
        }
    }
    return $values
}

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
    puts $report "$name [get_property $port direction] [port_columns $port]"
}
puts $report "# ports [llength $ports]"
close $report
file rename -force $::env(VIEW_OUTPUT).tmp $::env(VIEW_OUTPUT)
