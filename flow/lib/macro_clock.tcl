# ============================================================================
# macro_clock.tcl : macro clock pins fed ahead of their registers
# ============================================================================

# ----------------------------------------------------------------------------
# Launching registers
# ----------------------------------------------------------------------------
# Clock pins of a macro, and the names of its other input pins
proc macro_pins {macro} {
    set clock_pins {}
    set data_pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[string match *clk [$mterm getName]]} {
            lappend clock_pins $iterm
        } elseif {[$mterm getIoType] eq "INPUT"} {
            lappend data_pins "[$macro getName]/[$mterm getName]"
        }
    }
    return [list $clock_pins $data_pins]
}

proc driving_inst {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

# Registers whose outputs reach the macro's input pins
proc launching_registers {data_pins} {
    set block [ord::get_db_block]
    set registers {}
    foreach start [get_fanin -to [get_pins $data_pins] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {![string match */CLK $name]} continue
        set inst [$block findInst [string range $name 0 end-4]]
        if {$inst ne "NULL"} {
            lappend registers $inst
        }
    }
    return [lsort -unique $registers]
}

# The net some levels above the leaves of the launching registers, taken
# by the most registers
proc feeding_net {registers levels} {
    set votes [dict create]
    foreach register $registers {
        set input [$register findITerm CLK]
        for {set level 0} {$level < $levels && $input ne "NULL"} {incr level} {
            set buffer [driving_inst $input]
            set input [expr {$buffer eq "NULL" ? "NULL" : [$buffer findITerm A]}]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        dict incr votes [[$input getNet] getName]
    }
    if {[dict size $votes] == 0} {
        return {}
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    return [list [lindex $ranked 0] [lindex $ranked 1] [llength $registers]]
}

proc clock_arrival {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    set middle [expr {[llength $early] / 2}]
    return [list [lindex $early $middle] [lindex $late $middle]]
}

# ----------------------------------------------------------------------------
# Fed rail columns
# ----------------------------------------------------------------------------
# Cell positions on the rows where both rails of the row have a via up to
# the grid under the cell, as {row_y x_min x_max step orient} with the
# cell's left edge in [x_min, x_max]. A rail's via up is one whose bottom
# layer is the rail's upper layer.
proc fed_sites {block master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set rail_layer [rail_layer $block]

    set feeds [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne $rail_layer} continue
                dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] \
                    [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }

    set sites {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [$box yMin]
        set top [expr {$bottom + $height}]
        if {![dict exists $feeds $bottom] || ![dict exists $feeds $top]} continue
        set step [[$row getSite] getWidth]
        foreach low [dict get $feeds $bottom] {
            foreach high [dict get $feeds $top] {
                if {abs($low - $high) >= $width / 2} continue
                # Left edges on the site grid that keep both vias under the cell
                set left [expr {max($low, $high) - $width + $step}]
                set right [expr {min($low, $high) - $step}]
                set first [expr {[$box xMin] + $step * int(ceil(double($left - [$box xMin]) / $step))}]
                set last [expr {[$box xMin] + $step * int(floor(double($right - [$box xMin]) / $step))}]
                set first [expr {max($first, [$box xMin])}]
                set last [expr {min($last, [$box xMax] - $width)}]
                if {$first <= $last} {
                    lappend sites [list $bottom $first $last $step [$row getOrient]]
                }
            }
        }
    }
    if {$sites eq {}} {
        error "macro_clock_feed: no row has a fed rail column"
    }
    return $sites
}

# The supply rails' layer above the first metal
proc rail_layer {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getRoutingLevel] > 1} {
                        return [$layer getName]
                    }
                }
            }
        }
    }
    error "macro_clock_feed: no supply rail above the first metal"
}

# Outlines of the fixed standard cells, which a buffer must not overlap
proc fixed_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The free fed site nearest to a macro pin, on the pin's side of the macro,
# as {x y distance orient} with the distance from the pin to the cell's middle
proc fed_site {sites taken outline pin_x pin_y width height} {
    set west [expr {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x}]
    set best {}
    foreach site $sites {
        lassign $site y first last step orient
        set rise [expr {abs($y + $height / 2 - $pin_y)}]
        if {$best ne {} && $rise >= [lindex $best 2]} continue
        for {set x $first} {$x <= $last} {incr x $step} {
            if {$west ? $x + $width > [$outline xMin] : $x < [$outline xMax]} continue
            set distance [expr {abs($x + $width / 2 - $pin_x) + $rise}]
            if {$best ne {} && $distance >= [lindex $best 2]} continue
            set free 1
            foreach box $taken {
                lassign $box x1 y1 x2 y2
                if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $x $y $distance $orient]
            }
        }
    }
    if {$best eq {}} {
        error "macro_clock_feed: no free fed site for the pin at ($pin_x, $pin_y)"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Feed
# ----------------------------------------------------------------------------
# Each macro clock pin leaves its leaf buffer for a buffer of its own, on
# the net the given number of levels above the leaves of the registers that
# launch into the macro, and no register moves. The tree builder ignores
# set_clock_latency on pins, so the offset has to be built.
#
# With placement "beside", a buffer stands just outside the macro at its
# pin's height. With placement "fed", it stands at the nearest free place
# on the pin's side where both rails of its row have a via up to the grid
# under it, because a strong buffer some microns along a bare rail from the
# nearest via adds a drop of its own.
proc macro_clock_feed {buffer_cell levels report {placement beside}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match fake* [[$inst getMaster] getName]]} {
            lappend macros $inst
        }
    }
    if {$macros eq {}} {
        error "macro_clock_feed: no memory macro found"
    }

    if {$placement eq "fed"} {
        set sites [fed_sites $block $master]
        set taken [fixed_boxes $block]
    } elseif {$placement ne "beside"} {
        error "macro_clock_feed: placement is beside or fed, not $placement"
    }

    estimate_parasitics -placement
    set rows {}
    set index 0
    foreach macro $macros {
        lassign [macro_pins $macro] clock_iterms data_pins
        set clock_names [lmap iterm $clock_iterms { format "%s/%s" [$macro getName] [[$iterm getMTerm] getName] }]
        set registers [launching_registers $data_pins]
        set feed [feeding_net $registers $levels]
        if {$feed eq {}} {
            error "macro_clock_feed: no launching register found for [$macro getName]"
        }
        lassign $feed net_name votes register_count
        set register_clocks [get_pins [lmap register $registers { format "%s/CLK" [$register getName] }]]
        set before [clock_arrival [get_pins $clock_names]]

        # A buffer for each clock pin, beside it and outside the macro; old
        # leaf buffers that drove only the macro go
        set outline [$macro getBBox]
        foreach iterm $clock_iterms {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
                set x [expr {[$outline xMin] - 3 * $dbu}]
            } else {
                set x [expr {[$outline xMax] + 2 * $dbu}]
            }
            set buffer [odb::dbInst_create $block $master "macro_clkbuf_$index"]
            set clock_net [odb::dbNet_create $block "macro_clknet_$index"]
            $clock_net setSigType CLOCK
            [$buffer findITerm A] connect [$block findNet $net_name]
            [$buffer findITerm Y] connect $clock_net
            if {$placement eq "fed"} {
                set site [fed_site $sites $taken $outline $pin_x $pin_y [$master getWidth] [$master getHeight]]
                lassign $site x y distance orient
                lappend taken [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
                $buffer setOrient $orient
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                puts [format "macro_clock_feed: macro_clkbuf_%d at (%.3f, %.3f), %.3f um from its pin" \
                    $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / double($dbu)}]]
            } else {
                $buffer setLocation $x $pin_y
                $buffer setPlacementStatus PLACED
            }

            set old_net [$iterm getNet]
            set old_leaf [driving_inst $iterm]
            $iterm disconnect
            $iterm connect $clock_net
            if {[llength [$old_net getITerms]] == 1 && $old_leaf ne "NULL"} {
                odb::dbInst_destroy $old_leaf
                odb::dbNet_destroy $old_net
            }
            set_dont_touch [get_cells "macro_clkbuf_$index"]
            incr index
        }
        lappend rows [list [$macro getName] $net_name $votes $register_count $before $register_clocks $clock_names]
    }

    # Arrivals before and after
    estimate_parasitics -placement
    set handle [open $report w]
    puts $handle [format "%-40s %-22s %9s %17s %17s %17s %17s" macro "fed from" registers \
        "macro before FF/SS" "macro after FF/SS" "registers FF/SS" "offset FF/SS"]
    foreach row $rows {
        lassign $row name net_name votes register_count before register_clocks clock_names
        lassign $before before_early before_late
        lassign [clock_arrival [get_pins $clock_names]] after_early after_late
        lassign [clock_arrival $register_clocks] register_early register_late
        puts $handle [format "%-40s %-22s %4d/%-4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            [string map {\\ {}} $name] $net_name $votes $register_count \
            $before_early $before_late $after_early $after_late $register_early $register_late \
            [expr {$register_early - $after_early}] [expr {$register_late - $after_late}]]
    }
    close $handle
    puts [read [set handle [open $report]]]
    close $handle
}
