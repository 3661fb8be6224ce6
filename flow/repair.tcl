# ===========================================================================
# repair.tcl  -  setup and hold repair after the clock tree
# ===========================================================================

set ::clock_tree_built 1
source flow/corners.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Setup margin for revision B
# ---------------------------------------------------------------------------

# Revision A is repaired at its own period with the period step to revision
# B as setup margin, so that paths left near zero slack do not all fall to
# the ECO rounds. The timing at the revision B period is printed first, as
# the margin is only worth asking where that miss is within reach.
set period_a [get_property [get_clocks clk] period]
set period_b $::env(REVISION_B_PERIOD)
set flow_period [array get ::env CLK_PERIOD]
set ::env(CLK_PERIOD) $period_b
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set worst_b 1e30
set failing_b 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    set worst_b [expr {min($worst_b, $slack)}]
    if {$slack < 0} {
        incr failing_b
    }
}
array unset ::env CLK_PERIOD
array set ::env $flow_period
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
    set setup_margin $::env(SETUP_MARGIN)
} else {
    set setup_margin [expr {$period_a - $period_b}]
}
puts [format "repair: at %.3f ns before repair, worst slack %.3f ns, %d endpoints fail" \
    $period_b $worst_b $failing_b]
puts [format "repair: setup margin %.3f ns at %.3f ns" $setup_margin $period_a]

# ---------------------------------------------------------------------------
# Electrical and setup repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# The SRAM clock pins carry an extra hold uncertainty while hold is
# repaired, which widens the hold margin at the SRAM inputs. It is taken off
# again before the reports.
lassign [macro_input_pins] macro_clock_pins macro_data_pins
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold repair can leave a few endpoints. Each macro input that still misses
# at either corner gets a delay cell right at the pin.
set delay_index 0
for {set round 0} {$round < 4} {incr round} {
    set missing {}
    foreach scene {fast slow} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -to $macro_data_pins \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set pin [get_property $path endpoint]
            if {$pin ni $missing} {
                lappend missing $pin
            }
        }
    }
    if {![llength $missing]} break
    puts "repair: round $round, [llength $missing] macro pins still miss hold"
    foreach pin $missing {
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [list [get_full_name $pin]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_macro_$delay_index -net_name hold_macro_net_$delay_index
        incr delay_index
    }
    estimate_parasitics -placement
}

unset_clock_uncertainty -hold $macro_clock_pins

# ---------------------------------------------------------------------------
# Tie nets
# ---------------------------------------------------------------------------

# The earlier repairs merge tie cells and then buffer the merged nets, so
# one tie-high reached the resets of 875 flip-flops through 365 buffers and
# inverters, with about 2 mm of wire behind one buf_1. The timer gives a
# constant net no slew, but sign-off limits it, and that net has broken the
# limit. Every load behind such a chain gets a tie cell of its own, and the
# chains are removed. A chain that reaches a port is left as it is. Spare
# buffers and inverters are kept cells with open outputs, never chains.

# Buffers, inverters and loads behind each tie cell
set tie_cells {}
set tie_loads {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] -> kind]} continue
    set chain {}
    set loads {}
    set to_port 0
    set frontier [list [list $inst [expr {$kind eq "hi"}]]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry cell value
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} {
                    set to_port 1
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName] -> type]
                        && ![[$load getInst] isDoNotTouch]} {
                        lappend chain [$load getInst]
                        lappend next [list [$load getInst] [expr {$type eq "inv" ? !$value : $value}]]
                    } else {
                        lappend loads [list $load $value]
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $chain] && !$to_port} {
        lappend tie_cells $inst {*}$chain
        lappend tie_loads {*}$loads
    }
}

# One tie cell a load
set index 0
foreach entry $tie_loads {
    lassign $entry load value
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        tie_load_$index]
    $tie setLocation {*}[[$load getInst] getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block tie_load_net_$index]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    $load disconnect
    $load connect $net
    incr index
}

foreach inst $tie_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "repair: [llength $tie_loads] tie loads given their own cells, [llength $tie_cells] chain cells removed"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

estimate_parasitics -placement
source flow/stage_report.tcl

set figure_file [open $::env(STAGE_DIR)/figures.txt a]
puts $figure_file [format "%-36s %.3f" setup_margin_ns $setup_margin]
puts $figure_file [format "%-36s %.3f" revb_setup_wns_before_repair_ns $worst_b]
puts $figure_file [format "%-36s %d" revb_setup_failing_before_repair $failing_b]
close $figure_file

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
