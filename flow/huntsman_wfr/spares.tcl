# Spare cell groups for metal-only ECOs

# One group: its tie cell and the cells of spare_cells, side by side in the
# row nearest to the point, inputs on the tie net. A flop takes the clock
# and the scan enable, and stitching gives it its scan input.
proc spare_group {group x y clock enable} {
    global spare_cells spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie0]
    set net [odb::dbNet_create $block spare_${group}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set cells [list $tie]
    foreach {kind master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind$n]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK {$iterm connect $clock}
                    SE {$iterm connect $enable}
                    SI {}
                    default {$iterm connect $net}
                }
            }
            lappend cells $inst
        }
    }

    # nearest row
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best $row
            set best_distance [expr {$dx + $dy}]
        }
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    foreach inst $cells {
        $inst setOrient [$best getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    return $cells
}

proc place_spare_cells {} {
    global spare_grid spare_reach spare_cells spare_tie spare_clock_pin scan_enable macro_halo
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    foreach master_name [concat $spare_tie [lmap {kind name count} $spare_cells {set name}]] {
        if {[$db findMaster $master_name] eq "NULL"} {
            error "spare cell $master_name not in the library"
        }
    }

    # grid over the open area below the macro row
    set core [$block getCoreArea]
    set top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set top [expr {min($top, [[$inst getBBox] yMin] - round($macro_halo * $units))}]
        }
    }
    lassign $spare_grid columns rows
    set step_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set step_y [expr {double($top - [$core yMin]) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round([$core xMin] + ($column + 0.5) * $step_x)}] \
                [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]]
        }
    }
    set grid_count [llength $points]

    # registers out of reach
    #
    # The registers up the channels are far from the grid. Each round puts a
    # group on the register farthest from every group, until none is beyond
    # the reach.
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            set box [$inst getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $registers] == 0} {
        error "no registers to place spare cells by"
    }
    set nearest [lrepeat [llength $registers] 1e18]
    set added $points
    set reach [expr {$spare_reach * $units}]
    while {1} {
        set updated {}
        foreach register $registers distance $nearest {
            lassign $register x y
            foreach point $added {
                lassign $point px py
                set distance [expr {min($distance, hypot($x - $px, $y - $py))}]
            }
            lappend updated $distance
        }
        set nearest $updated
        set worst [tcl::mathfunc::max {*}$nearest]
        if {$worst <= $reach} {
            break
        }
        set added [list [lindex $registers [lsearch -exact -real $nearest $worst]]]
        lappend points {*}$added
    }

    # groups
    lassign [split $spare_clock_pin /] clock_name clock_pin
    set clock_inst [$block findInst $clock_name]
    if {$clock_inst eq "NULL" || [[$clock_inst findITerm $clock_pin] getNet] eq "NULL"} {
        error "no clock net on $spare_clock_pin for the spare flops"
    }
    set clock [[$clock_inst findITerm $clock_pin] getNet]
    set enable [[$block findBTerm $scan_enable] getNet]
    set gates {}
    set ties {}
    set area 0
    set count 0
    foreach point $points {
        set group [format g%02d $count]
        foreach inst [spare_group $group {*}$point $clock $enable] {
            if {![[$inst getMaster] isSequential]} {
                lappend gates [$inst getName]
            }
            set area [expr {$area + [[$inst getMaster] getArea]}]
        }
        lappend ties spare_${group}_tie
        incr count
    }

    # The flops become dont_touch once the chains are stitched, and are
    # freed while the tree builder connects them (spare_flops_touch), since
    # it stops on a dont_touch sink (ODB-0370).
    set_dont_touch [get_cells $gates]
    set_dont_touch [get_nets $ties]
    puts [format "spares: %d groups, %d on the grid and %d for registers, %.1f um2, farthest register %.1f um from a group" \
        $count $grid_count [expr {$count - $grid_count}] [expr {double($area) / $units / $units}] [expr {$worst / $units}]]
}

# Frees the spare flops for edits of their connections (1) or keeps them
# from repair again (0). Repair resized an unprotected spare flop.
proc spare_flops_touch {free} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend flops [$inst getName]
        }
    }
    if {[llength $flops] == 0} {
        error "no spare flops"
    }
    if {$free} {
        unset_dont_touch [get_cells $flops]
    } else {
        set_dont_touch [get_cells $flops]
    }
}
