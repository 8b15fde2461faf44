# ============================================================================
# scan_order.tcl : scan chains reordered by clock arrival
# ============================================================================

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
proc scan_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, as {object inverted kind} lists. The repeaters passed are added
# to the dict that repeaters_name names.
proc scan_sinks {net out_port repeaters_name} {
    upvar $repeaters_name repeaters
    set sinks {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$bterm getName]]} {
                lappend sinks [list $bterm $inverted port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list $iterm $inverted pin]
            } elseif {[scan_is_repeater $inst]} {
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                dict set repeaters [$inst getName] $inst
                set flip [string match INV* $master]
                lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $sinks
}

# The one scan sink behind a net, which must be reached without inversion
proc scan_next {net out_port repeaters_name what} {
    upvar $repeaters_name repeaters
    set sinks [scan_sinks $net $out_port repeaters]
    if {[llength $sinks] != 1} {
        error "scan_reorder: $what reaches [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] sink inverted kind
    if {$inverted} {
        error "scan_reorder: $what reaches its scan input through an odd number of inverters"
    }
    return [list $sink $kind]
}

# Flops of the chain from in_port[port] to out_port[port], in order
proc scan_trace {in_port out_port port max_length repeaters_name} {
    upvar $repeaters_name repeaters
    set block [ord::get_db_block]
    set bterm [$block findBTerm "$in_port\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_reorder: no net on $in_port\[$port\]"
    }
    lassign [scan_next [$bterm getNet] $out_port repeaters "$in_port\[$port\]"] sink kind
    set flops {}
    while {$kind eq "pin"} {
        set flop [$sink getInst]
        lappend flops $flop
        if {[llength $flops] > $max_length} {
            error "scan_reorder: chain $port is longer than $max_length flops"
        }
        set qn [[$flop findITerm QN] getNet]
        lassign [scan_next $qn $out_port repeaters [$flop getName]] sink kind
    }
    if {[$sink getName] ne "$out_port\[$port\]"} {
        error "scan_reorder: chain $port ends at [$sink getName]"
    }
    return $flops
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The driver of a flop's clock net, and its early arrival at the FF corner
proc scan_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "scan_reorder: no driver on the clock of [$flop getName]"
}

proc scan_leaf_arrival {leaf corner} {
    set pin [get_pins -quiet $leaf]
    if {![llength $pin]} {
        set pin [get_ports -quiet $leaf]
    }
    if {![llength $pin]} {
        error "scan_reorder: timing knows no pin $leaf"
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> early]} {
        error "scan_reorder: no rising clock arrival at $leaf"
    }
    return $early
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
proc scan_longest_hop {order} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set longest 0.0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        set from [$launch getBBox]
        set to   [$capture getBBox]
        set length [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
        set longest [expr {max($longest, $length)}]
    }
    return $longest
}

# Hops that launch from an earlier leaf than they capture at, and the worst
# such lead in ps
proc scan_early_hops {order leaf_of arrival} {
    set count 0
    set worst 0.0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        set from [dict get $leaf_of $launch]
        set to   [dict get $leaf_of $capture]
        if {$from eq $to} continue
        set lead [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
        if {$lead > 0.0} {
            incr count
            set worst [expr {max($worst, $lead)}]
        }
    }
    list $count $worst
}

# Leaves go from the latest arrival to the earliest. Leaves within window
# of the latest one of their group keep the band order, which alternates in
# direction from group to group so that each group crosses the stripe once.
proc scan_leaf_order {flops leaf_of arrival window} {
    set members {}
    set index 0
    foreach flop $flops {
        dict lappend members [dict get $leaf_of $flop] [list $flop $index]
        incr index
    }

    set leaves {}
    dict for {leaf list} $members {
        set position [expr {[tcl::mathop::+ {*}[lmap item $list { lindex $item 1 }]] / double([llength $list])}]
        lappend leaves [list $leaf [dict get $arrival $leaf] $position]
    }
    set leaves [lsort -real -decreasing -index 1 $leaves]

    set groups {}
    set group {}
    foreach leaf $leaves {
        if {[llength $group] && [lindex $group 0 1] - [lindex $leaf 1] > $window} {
            lappend groups $group
            set group {}
        }
        lappend group $leaf
    }
    lappend groups $group

    set order {}
    set turn 0
    foreach group $groups {
        set group [lsort -real -index 2 $group]
        if {$turn} {
            set group [lreverse $group]
        }
        foreach leaf $group {
            lappend order {*}[lmap item [dict get $members [lindex $leaf 0]] { lindex $item 0 }]
        }
        set turn [expr {!$turn}]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Reorder
# ----------------------------------------------------------------------------
# Each chain keeps its own flops, and the flops between its ends are
# reordered by the arrival of their leaves at the FF corner.
# End flops stay beside the scan pins, fixed by the tile's abstract and the top's placement.
proc scan_reorder {chains in_port out_port {avoid_ends {}} {first_port 0} {corner FF} {window 10.0}} {
    set max_length 500
    set repeaters {}
    set changed 0
    set longest_before 0.0
    set longest_after 0.0

    for {set k 0} {$k < $chains} {incr k} {
        set port [expr {$first_port + $k}]
        set old [scan_trace $in_port $out_port $port $max_length repeaters]
        if {[llength $old] < 3} {
            puts "scan_reorder: chain $port has [llength $old] flops, left as it is"
            continue
        }

        set leaf_of {}
        set arrival {}
        foreach flop $old {
            set leaf [scan_leaf $flop]
            dict set leaf_of $flop $leaf
            if {![dict exists $arrival $leaf]} {
                dict set arrival $leaf [scan_leaf_arrival $leaf $corner]
            }
        }

        set inner [scan_leaf_order [lrange $old 1 end-1] $leaf_of $arrival $window]
        set new [concat [lrange $old 0 0] $inner [lrange $old end end]]
        set last [[lindex $new end] getName]
        foreach pattern $avoid_ends {
            if {[string match $pattern $last]} {
                error "scan_reorder: chain $port ends on $last"
            }
        }

        # Reconnection
        # Only SI pins move. A QN net keeps its functional loads and any
        # buffers of earlier repair, which are removed below once unloaded.
        set before {}
        foreach flop [lrange $old 1 end] previous [lrange $old 0 end-1] {
            dict set before $flop $previous
        }
        foreach flop [lrange $new 1 end] previous [lrange $new 0 end-1] {
            if {[dict get $before $flop] eq $previous} continue
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect [[$previous findITerm QN] getNet]
            incr changed
        }

        set longest_before [expr {max($longest_before, [scan_longest_hop $old])}]
        set longest_after  [expr {max($longest_after, [scan_longest_hop $new])}]
        lassign [scan_early_hops $old $leaf_of $arrival] early_before worst_before
        lassign [scan_early_hops $new $leaf_of $arrival] early_after worst_after
        puts [format "scan_reorder: chain %d  %4d flops  %3d leaves  hops from an earlier leaf %3d -> %3d  worst lead %5.1f -> %5.1f ps" \
            $port [llength $new] [dict size $arrival] $early_before $early_after $worst_before $worst_after]
    }

    # Unloaded repeaters
    set removed 0
    set again 1
    while {$again} {
        set again 0
        dict for {name inst} $repeaters {
            set net [[$inst findITerm Y] getNet]
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            dict unset repeaters $name
            incr removed
            set again 1
        }
    }
    puts "scan_reorder: $changed scan inputs reconnected, $removed unloaded scan buffers removed"
    puts [format "scan_reorder: longest hop %.1f um before, %.1f um after" $longest_before $longest_after]

    # Electrical repair
    # The buffers of replaced hops are gone, so every reconnected hop is
    # checked for slew and length, as after the stitch.
    if {$changed} {
        estimate_parasitics -placement
        repair_design {*}[run_hook repair_design_options]
    }
    return $changed
}
