# ===========================================================================
# scan_stitch.tcl  -  scan chains and scan enable tree by location
# ===========================================================================

source flow/open.tcl

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# The port that clocks a flip-flop, traced back through clock gates and
# buffers.
proc clock_port {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Units of a chain
# ---------------------------------------------------------------------------

# A synchronizer's first stage is always followed by its second stage, so
# that it feeds only that flip-flop and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set follower {}
set followed {}
foreach inst $flops {
    if {![regexp {(^|\.)meta(\$|\[|$)} [$inst getName]]} continue
    set loads {}
    foreach iterm [[net_of $inst Q] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "scan: first stage [$inst getName] drives [llength $loads] flip-flops"
    }
    dict set follower [$inst getName] [lindex $loads 0]
    dict set followed [[lindex $loads 0] getName] 1
}

set units {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $followed $name]} continue
    set members [list $inst]
    if {[dict exists $follower $name]} {
        lappend members [dict get $follower $name]
    }
    lassign [center $inst] x y
    dict lappend units [clock_port $inst] [list $x $y $members]
}

if {[dict exists $units ""]} {
    error "scan: [llength [dict get $units {}]] flip-flops have no clock port"
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Rows of units in bands across the die, read alternately west to east and
# east to west.
proc snake {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set band [expr {60 * $dbu}]
set chain_count $::env(SCAN_CHAINS)
set chains [dict create 0 [snake [dict get $units reg_clk] $band]]

# Chains 1 and up share the clk units in strips of equal size from west to
# east.
set core_units [lsort -integer -index 0 [dict get $units clk]]
set strips [expr {$chain_count - 1}]
set total [llength $core_units]
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set first [expr {($chain - 1) * $total / $strips}]
    set last  [expr {$chain * $total / $strips - 1}]
    dict set chains $chain [snake [lrange $core_units $first $last] $band]
}

# A chain ends on a flip-flop that a reset clears, so that scan_out is known
# after reset in func, as the tie-low of the RTL promises. The holding and
# handshake registers of the register port have no reset.
proc has_reset {inst} {
    set net [net_of $inst RESET_B]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {tiehi|tielo} $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc end_on_reset {ordered} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set members [lindex $ordered $index 2]
        if {[llength $members] == 1 && [has_reset [lindex $members 0]]} {
            set unit [lindex $ordered $index]
            return [concat [lreplace $ordered $index $index] [list $unit]]
        }
    }
    error "scan: no flip-flop with a reset to end a chain on"
}

dict for {chain ordered} $chains {
    dict set chains $chain [end_on_reset $ordered]
}

foreach domain [dict keys $units] {
    if {$domain ni {clk reg_clk}} {
        error "scan: flip-flops on clock port $domain"
    }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set core [$block getCoreArea]
set chain_lengths {}
dict for {chain ordered} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $ordered {
        foreach inst [lindex $unit 2] {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [net_of $inst Q]
            incr length
        }
    }

    # The output port leaves its tie cell and takes the last flip-flop
    # through a buffer of its own. The flip-flop's output can be a port net
    # already (reg_rdata), and two ports must never share a net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $port_net setDoNotTouch 1
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    lappend chain_lengths $length
}
puts "scan: chain lengths $chain_lengths"

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# Loads are split across their longer side, into full groups where they
# allow, until each group fits the fanout limit, and each group gets a buffer at its centre. The buffers
# are then grouped the same way until the port drives few enough.
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set half [expr {(($groups + 1) / 2) * $limit}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set enable_net [$block findNet scan_en]
$enable_net setDoNotTouch 0
set fanout $::env(SCAN_FANOUT)

set loads {}
foreach iterm [$enable_net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
}

set level 0
set buffers 0
while {[llength $loads] > $fanout} {
    set next {}
    foreach group [split_groups $loads $fanout] {
        set name "scan_en_buffer_${level}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr buffers
    }
    foreach load $next {
        [lindex $load 2] connect $enable_net
    }
    set loads $next
    incr level
}
puts "scan: $buffers buffers on scan_en in $level levels"

global_connect

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

# Slew, load and fanout limits on the placed wires, the new tree included.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design

# The paths as the netlist gives them, before any timing repair, are kept
# for the RTL.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $::env(STAGE_DIR)/unrepaired_paths.rpt
set unrepaired [open $::env(STAGE_DIR)/unrepaired_slack.rpt w]
puts $unrepaired [format "setup_worst_ns   %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $unrepaired [format "setup_tns_ns     %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $unrepaired [format "failing_ends     %d" [sta::endpoint_violation_count max]]
close $unrepaired

# Repair towards revision B, so that revision A keeps the margin that the
# later timing ECO needs. Logic and pin order stay as synthesized.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
