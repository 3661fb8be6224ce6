# ===========================================================================
# report_timing.tcl  -  placed timing of icf at one clock period
# ===========================================================================

source flow/open.tcl

set report_dir $::env(REPORT_DIR)
set period     $::env(CLK_PERIOD)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

check_setup -verbose > $report_dir/check_setup_$period.rpt
check_setup

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set failing [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_cmd min]

set summary [open $report_dir/summary_$period.txt w]
puts $summary [format "period_ns        %.3f" $period]
puts $summary [format "setup_wns_ns     %.3f" [expr {min(0.0, $wns) * 1e9}]]
puts $summary [format "setup_worst_ns   %.3f" [expr {$wns * 1e9}]]
puts $summary [format "setup_tns_ns     %.3f" [expr {$tns * 1e9}]]
puts $summary [format "failing_ends     %d" $failing]
puts $summary [format "hold_worst_ns    %.3f" [expr {$hold_wns * 1e9}]]
close $summary

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_paths_$period.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
    -format end > $report_dir/setup_ends_$period.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $report_dir/hold_paths_$period.rpt
report_design_area > $report_dir/area.rpt
