# ===========================================================================
# stage_report.tcl  -  timing and clock figures of a layout stage
# ===========================================================================

set report_dir $::env(STAGE_DIR)
set figures {}

proc figure {name value} {
    lappend ::figures $name $value
    puts [format "figure: %-32s %s" $name $value]
}

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one corner,
# one path per endpoint.
proc endpoint_slacks {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {![llength $paths]} {
        set worst 0.0
    }
    return [list $worst $total $failing]
}

proc record_slacks {prefix delay scene} {
    lassign [endpoint_slacks $delay $scene] worst total failing
    figure ${prefix}_wns_ns [format %.3f $worst]
    figure ${prefix}_tns_ns [format %.3f $total]
    figure ${prefix}_failing [format %d $failing]
}

record_slacks setup max slow
record_slacks hold_fast min fast
record_slacks hold_slow min slow

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $report_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $report_dir/hold.rpt

# ---------------------------------------------------------------------------
# Revision B period
# ---------------------------------------------------------------------------

# The same constraints at the revision B period, then back. The endpoints
# that fail here are what the ECO rounds must close.
set flow_period [array get ::env CLK_PERIOD]
set ::env(CLK_PERIOD) $::env(REVISION_B_PERIOD)
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
lassign [endpoint_slacks max slow] worst total failing
figure revb_setup_wns_ns [format %.3f $worst]
figure revb_setup_tns_ns [format %.3f $total]
figure revb_setup_failing [format %d $failing]
report_checks -path_delay max -scenes slow -group_path_count 5 > $report_dir/setup_revb.rpt

array unset ::env CLK_PERIOD
array set ::env $flow_period
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Clock arrival at port registers and macro pins
# ---------------------------------------------------------------------------

# Latency of the rising edge at a clock pin, midway between early and late.
proc rise_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    return {}
}

lassign [macro_input_pins] macro_clock_pins macro_data_pins

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n reg_rst_n scan_mode scan_en}} {
        lappend data_inputs $port
    }
}
set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_register_pins {}
foreach cell $port_cells {
    if {[$block findInst [get_full_name $cell]] eq "NULL"} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]
            && $pin ni $port_register_pins && $pin ni $macro_clock_pins} {
            lappend port_register_pins $pin
        }
    }
}

set clock_file [open $report_dir/clock_arrival.rpt w]
puts $clock_file [format "%-7s %-8s %-22s %6s %8s %8s %8s %8s %9s" \
    clock corner group pins min_ns mean_ns max_ns skew_ns off_mean]
foreach group {port_registers macro_pins} pins [list $port_register_pins $macro_clock_pins] {
    foreach scene {slow fast} {
        set latencies {}
        foreach pin $pins {
            set found [rise_latency $pin $scene]
            if {[llength $found]} {
                dict lappend latencies [lindex $found 0] [lindex $found 1]
            }
        }
        dict for {clock values} $latencies {
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set off  [expr {max($high - $mean, $mean - $low)}]
            puts $clock_file [format "%-7s %-8s %-22s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" \
                $clock $scene $group [llength $values] $low $mean $high [expr {$high - $low}] $off]
            figure ${group}_${clock}_${scene}_latency_ns [format %.3f $mean]
            figure ${group}_${clock}_${scene}_skew_ns [format %.3f [expr {$high - $low}]]
        }
    }
}
close $clock_file

# ---------------------------------------------------------------------------
# Hold at the macro inputs
# ---------------------------------------------------------------------------

set worst 1e30
foreach path [find_timing_paths -path_delay min -scenes fast -to $macro_data_pins \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
}
figure hold_fast_macro_pins_wns_ns [format %.3f $worst]

# ---------------------------------------------------------------------------
# Area and clock fanout
# ---------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        incr buffers
    }
}
figure cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure buffers_and_delays $buffers

set clock_fanout 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout > $clock_fanout} {
        set clock_fanout $fanout
    }
}
figure clock_net_max_fanout $clock_fanout

# ---------------------------------------------------------------------------
# Figures file
# ---------------------------------------------------------------------------

set figure_file [open $report_dir/figures.txt w]
foreach {name value} $figures {
    puts $figure_file [format "%-36s %s" $name $value]
}
close $figure_file
