# Scan insertion by database edits

proc scan_twin {master_name} {
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        return ""
    }
    return SDFH$drive$suffix
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_swap_area {} {
    set db [ord::get_db]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set twin_master [$db findMaster $twin]
            set added [expr {$added + [$twin_master getArea] - [$master getArea]}]
        }
    }
    return [expr {$added / 1e6}]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

proc scan_enable_net {} {
    global scan_enable
    set port [[ord::get_db_block] findBTerm $scan_enable]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no port $scan_enable"
    }
    return [$port getNet]
}

# Tie cells whose output no longer reaches anything are removed.
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set idle 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set idle 0
                }
            }
        }
        if {$idle} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Every DFFHQN becomes the SDFH of the same drive and flavor, keeping its
# name and nets, with its scan enable on the enable port.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_enable_net]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach pin {D CLK QN} {
            dict set pins $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend others [$inst getName]
        }
    }
    if {[llength $others] > 0} {
        error "registers without a scan twin: [lrange $others 0 9]"
    }
    puts "scan: $swapped registers swapped to scan flops"
    return $swapped
}

proc connect_test_enables {} {
    set enable [scan_enable_net]
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne $enable} {
            $iterm disconnect
            $iterm connect $enable
        }
        incr gates
    }
    puts "scan: $gates clock gates with test enable on [$enable getName], [remove_idle_ties] idle tie cells removed"
}

# Flops whose data comes straight from an asynchronous input, through
# buffers or inverters at most, are the first stages of synchronizers.
proc synchronizer_inputs {} {
    global async_inputs
    set block [ord::get_db_block]
    set firsts {}
    foreach port_name $async_inputs {
        set port [$block findBTerm $port_name]
        if {$port eq "NULL"} {
            error "no port $port_name"
        }
        set nets [list [$port getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master_name [[$inst getMaster] getName]
                    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
                        lappend firsts $inst
                    } elseif {[regexp {^(BUF|INV|HB)} $master_name] && [$iterm isInputSignal]} {
                        set out [net_of $inst Y]
                        if {$out ne "NULL"} {
                            lappend next $out
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $firsts
}

proc chain_order {flops} {
    set points {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc scan_port_net {name index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "$name\[$index\]"]
    if {$port eq "NULL"} {
        error "no port $name\[$index\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$name\[$index\]"]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Chains are cut by location after global placement: the flops are split
# into vertical stripes of equal count, and each chain runs up the west
# half of its stripe and back down the east half, so that both of its
# ends lie near the scan pins on the south edge.
proc stitch_scan_chains {} {
    global scan_chains scan_in_port scan_out_port scan_out_gate
    set block [ord::get_db_block]
    set db [ord::get_db]
    set points [lsort -integer -index 1 [chain_order [scan_flops]]]
    set count [llength $points]
    if {$count < $scan_chains} {
        error "only $count scan flops"
    }
    set firsts [synchronizer_inputs]
    set buffer [$db findMaster $scan_out_gate]
    set idle_port_buffers 0

    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_chains}]
        set last [expr {($chain + 1) * $count / $scan_chains - 1}]
        set stripe [lrange $points $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set order {}
        foreach point [concat $up $down] {
            lappend order [lindex $point 0]
        }

        # no chain may end on the first stage of a synchronizer
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [lindex $order $end] in $firsts} {
            incr end -1
        }
        if {$end != [llength $order] - 1} {
            set keep [lindex $order $end]
            set order [lreplace $order $end $end]
            lappend order $keep
        }

        set previous [scan_port_net $scan_in_port $chain]
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $flop]
        }

        # The scan output is the last flop ANDed with the scan enable, so it
        # is 0 in function as in the RTL and never unknown after reset.
        #
        # Synthesis drives the tied-off scan output through a port buffer,
        # which then drives nothing and is removed.
        set out [scan_port_net $scan_out_port $chain]
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                if {[regexp {^(BUF|HB)} [[$old getMaster] getName]]} {
                    odb::dbInst_destroy $old
                    incr idle_port_buffers
                }
            }
        }
        set driver [odb::dbInst_create $block $buffer "scan_out_gate_$chain"]
        [$driver findITerm A] connect $previous
        [$driver findITerm B] connect [scan_enable_net]
        [$driver findITerm Y] connect $out
        set box [[lindex $order end] getBBox]
        $driver setLocation [$box xMin] [$box yMin]
        $driver setPlacementStatus PLACED
        puts "scan: chain $chain of [llength $order] flops"
    }
    puts "scan: $idle_port_buffers idle port buffers and [remove_idle_ties] idle tie cells removed"
}

# Cells that repair puts on a chain net
proc chain_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(BUF|HB|INV)} $master] && ![regexp {^_[0-9]+_$} [$inst getName]]}
}

# Flops of one chain in shift order, from its scan input port. Repair may
# have moved a scan input behind buffers, or behind an inverter pair whose
# first inverter is a functional one, so the search passes every buffer
# and inverter and takes a scan input only at even inversion.
proc chain_flops {chain} {
    global scan_in_port
    set net [scan_port_net $scan_in_port $chain]
    set flops {}
    set seen {}
    while {1} {
        set next ""
        set nets [list $net 0]
        for {set depth 0} {$next eq "" && [llength $nets] > 0 && $depth < 12} {incr depth} {
            set later {}
            foreach {search inverted} $nets {
                foreach iterm [$search getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                        if {$inverted} {
                            error "scan input of [$inst getName] is inverted from its chain"
                        }
                        set next $inst
                        break
                    }
                    if {[regexp {^(BUF|HB|INV)} $master]} {
                        set out [net_of $inst Y]
                        if {$out ne "NULL"} {
                            lappend later $out [expr {[string match INV* $master] ? !$inverted : $inverted}]
                        }
                    }
                }
                if {$next ne ""} {
                    break
                }
            }
            set nets $later
        }
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen [$next getName]]} {
            error "scan chain $chain loops at [$next getName]"
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [output_net $next]
    }
    return $flops
}

# Buffers left with no load are removed, and so on up their input nets.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![chain_buffer $inst] || [$inst isDoNotTouch]} {
                continue
            }
            set out [net_of $inst Y]
            if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
                if {$out ne "NULL"} {
                    odb::dbNet_destroy $out
                }
                odb::dbInst_destroy $inst
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# The net that a chain's first flop takes: the output of its scan input's
# port buffer. A chain hung on the port's own net would leave the port buffer
# idle, and the wire from the pin to the chain's first flop, up to 180 um from
# the scan pins, would load the port directly. Where placement's repair had
# already put a buffer on the port, buffer_ports gave it none, so the chain
# gets a port buffer of its own at the pin, and the repair buffers, idle
# once the chain leaves them, are removed.
proc scan_head_net {chain} {
    global scan_in_port port_buffer
    set block [ord::get_db_block]
    set net [scan_port_net $scan_in_port $chain]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] eq $port_buffer && [regexp {^input[0-9]+$} [$inst getName]]} {
            return [list [net_of $inst Y] 0]
        }
    }
    set name "scan_in_buffer_$chain"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set bpin [lindex [[$block findBTerm "$scan_in_port\[$chain\]"] getBPins] 0]
    set pin [lindex [$bpin getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation [expr {max($x, [$core xMin])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    return [list $out 1]
}

# Once the tree is built, each chain is stitched again with the flops of one
# clock leaf next to each other. Neighbours in a chain then share their clock
# arrival, and the shift paths need hold buffers only where a chain passes
# from one leaf to the next. The groups keep the order of their first flop
# in the chain, so a chain still runs up and down its stripe.
proc restitch_by_clock_leaf {} {
    global scan_chains scan_in_port
    set firsts [synchronizer_inputs]
    set hops 0
    set before 0
    set chains {}
    set total 0
    set port_buffers_added 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [chain_flops $chain]
        if {[llength $flops] == 0} {
            error "scan chain $chain has no flops"
        }
        lappend chains $flops
        incr total [llength $flops]
    }
    if {$total != [llength [scan_flops]]} {
        error "scan chains hold $total of [llength [scan_flops]] scan flops"
    }

    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $chains $chain]
        set groups [dict create]
        foreach flop $flops {
            dict lappend groups [[net_of $flop CLK] getName] $flop
        }
        set order {}
        dict for {leaf members} $groups {
            lappend order {*}$members
        }

        # no chain may end on the first stage of a synchronizer
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [lindex $order $end] in $firsts} {
            incr end -1
        }
        if {$end != [llength $order] - 1} {
            set keep [lindex $order $end]
            set order [lreplace $order $end $end]
            lappend order $keep
        }

        set last_before [lindex $flops end]
        lassign [scan_head_net $chain] previous added
        incr port_buffers_added $added
        set leaf ""
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $flop]
            set clock_net [[net_of $flop CLK] getName]
            if {$clock_net ne $leaf} {
                incr hops
                set leaf $clock_net
            }
        }
        set old_leaf ""
        foreach flop $flops {
            set clock_net [[net_of $flop CLK] getName]
            if {$clock_net ne $old_leaf} {
                incr before
                set old_leaf $clock_net
            }
        }

        # the scan output gate moves to the new last flop
        set gate [[ord::get_db_block] findInst "scan_out_gate_$chain"]
        if {$gate eq "NULL"} {
            error "no scan_out_gate_$chain"
        }
        set gate_input [$gate findITerm A]
        $gate_input disconnect
        $gate_input connect $previous
        puts "scan: chain $chain of [llength $order] flops in [dict size $groups] clock leaves"
    }
    puts "scan: clock leaf changes along the chains $before before, $hops after; [remove_idle_buffers] idle buffers removed"
    puts "scan: every chain starts behind a port buffer; $port_buffers_added of $scan_chains scan inputs had none from buffer_ports and got one at the pin"
}
