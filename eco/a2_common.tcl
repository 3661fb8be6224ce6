# ===========================================================================
# a2_common.tcl  -  fill, locks and supplies of the A2 ECO stages
# ===========================================================================

set folder $::env(STAGE_DIR)
set reach  [expr {round($::env(ECO_FILL_REACH) * $dbu)}]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill comes out within reach of the given points, in database units, and is
# listed so that it can go back where the legalizer left its site free.
# Taking out all of it costs minutes. Fill under kept clock wiring stays, so
# that no new pin lands where the router cannot reach it.
proc remove_fill_near {points} {
    set kept {}
    set file [open $::env(ECO_FILL_KEEP)]
    foreach name [regexp -all -inline {\S+} [regsub -all {#[^\n]*} [read $file] ""]] {
        dict set kept $name 1
    }
    close $file
    set bucket_size [expr {2 * $::reach}]
    set near {}
    foreach point $points {
        lassign $point x y
        dict lappend near "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" $point
    }
    set removed {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isFiller] || [dict exists $kept [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set bx [expr {$x / $bucket_size}]
        set by [expr {$y / $bucket_size}]
        set hit 0
        foreach key [list "[expr {$bx - 1}],[expr {$by - 1}]" "$bx,[expr {$by - 1}]" "[expr {$bx + 1}],[expr {$by - 1}]" \
                         "[expr {$bx - 1}],$by" "$bx,$by" "[expr {$bx + 1}],$by" \
                         "[expr {$bx - 1}],[expr {$by + 1}]" "$bx,[expr {$by + 1}]" "[expr {$bx + 1}],[expr {$by + 1}]"] {
            if {!$hit && [dict exists $near $key]} {
                foreach point [dict get $near $key] {
                    lassign $point px py
                    if {abs($px - $x) <= $::reach && abs($py - $y) <= $::reach} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $removed
}

# Removed fill goes back where nothing overlaps it, and new fill closes the
# gaps around the patch's cells. Fill that stays out is listed.
proc restore_fill {removed prefix} {
    set occupied {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set y [$box yMin]
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
    set back 0
    set file [open $::folder/fill_out.txt a]
    foreach entry $removed {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x2 [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $occupied $y]} {
            foreach span [dict get $occupied $y] {
                lassign $span a b
                if {$a < $x2 && $b > $x} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            connect_supply [list $inst]
            incr back
        } else {
            puts $file "$name $master_name $x $y"
        }
    }
    close $file
    set before [llength [$::block getInsts]]
    filler_placement -prefix $prefix $::env(FILL_CELLS)
    set added [expr {[llength [$::block getInsts]] - $before}]
    foreach inst [$::block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            connect_supply [list $inst]
        }
    }
    puts "a2: [llength $removed] fill cells out, $back back in place, $added new"
}

# ---------------------------------------------------------------------------
# Legal placement off the clock wiring
# ---------------------------------------------------------------------------

set shadow_bucket 20000
set shadow {}
set file [open $::env(ECO_SHADOW)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
        for {set bx [expr {$x1 / $shadow_bucket}]} {$bx <= $x2 / $shadow_bucket} {incr bx} {
            for {set by [expr {$y1 / $shadow_bucket}]} {$by <= $y2 / $shadow_bucket} {incr by} {
                dict lappend shadow "$bx,$by" [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
close $file

proc shadowed {inst} {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    for {set bx [expr {$x1 / $::shadow_bucket}]} {$bx <= $x2 / $::shadow_bucket} {incr bx} {
        for {set by [expr {$y1 / $::shadow_bucket}]} {$by <= $y2 / $::shadow_bucket} {incr by} {
            if {![dict exists $::shadow "$bx,$by"]} {
                continue
            }
            foreach rect [dict get $::shadow "$bx,$by"] {
                lassign $rect a b c d
                if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A cell that lands under clock wiring is legalized again with its site
# taken by a temporary obstacle, until none does.
proc legalize {cells} {
    set obstacles {}
    set spacer [[ord::get_db] findMaster sg13g2_fill_1]
    for {set round 0} {$round < 8} {incr round} {
        lock_kept $cells
        detailed_placement -max_displacement $::env(ECO_FILL_REACH)
        unlock_kept
        set offenders {}
        foreach inst $cells {
            if {[shadowed $inst]} {
                lappend offenders $inst
            }
        }
        puts "a2: legalization $round, [llength $offenders] cells under clock wiring"
        if {![llength $offenders]} {
            break
        }
        foreach inst $offenders {
            set box [$inst getBBox]
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x [$spacer getWidth]} {
                set obstacle [odb::dbInst_create $::block $spacer eco_obstacle_[llength $obstacles]]
                $obstacle setOrient [$inst getOrient]
                $obstacle setLocation $x [$box yMin]
                $obstacle setPlacementStatus LOCKED
                lappend obstacles $obstacle
            }
            $inst setPlacementStatus PLACED
        }
    }
    foreach obstacle $obstacles {
        odb::dbInst_destroy $obstacle
    }
    foreach inst $cells {
        if {[shadowed $inst]} {
            error "a2: [$inst getName] stays under clock wiring"
        }
    }
}

# ---------------------------------------------------------------------------
# Locks and supplies
# ---------------------------------------------------------------------------

# Kept cells are locked around legalization, so only the patch's cells move.
proc lock_kept {movable} {
    set ::kept_status {}
    set moving {}
    foreach inst $movable {
        dict set moving [$inst getName] 1
    }
    foreach inst [$::block getInsts] {
        if {[dict exists $moving [$inst getName]]} {
            continue
        }
        dict set ::kept_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_kept {} {
    foreach {name status} $::kept_status {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc connect_supply {insts} {
    set supply [dict create POWER [$::block findNet VDD] GROUND [$::block findNet VSS]]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {[dict exists $supply $type]} {
                $iterm connect [dict get $supply $type]
                $iterm setSpecial
            }
        }
    }
}

# Pins moved to other nets, as {cell pin net} entries
proc reconnect {entries} {
    foreach entry $entries {
        lassign $entry name pin net_name
        set inst [$::block findInst $name]
        set net  [$::block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "a2: cannot connect $name/$pin to $net_name"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc centre_points {insts} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}
