# ============================================================================
# clock_trunk.tcl : placed clock trunk feeding regional tap nets
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------
# Columns and rows of the hardened array as sorted {low high} spans, in
# database units, from the instances of the given master
proc array_spans {master_name} {
    set columns {}
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        lappend rows [list [$box yMin] [$box yMax]]
    }
    if {$columns eq {}} {
        error "clock_trunk: no instance of $master_name"
    }
    list [lsort -unique -integer -index 0 $columns] [lsort -unique -integer -index 0 $rows]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Trunk cells
# ----------------------------------------------------------------------------
# A trunk cell is fixed on the site grid of the row under x y, so that
# legalization moves the logic around it and not the trunk. Where no row
# lies under the point, the cell is left for the legalizer.
proc place_on_row {inst x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set x [expr {$origin_x + min(([$box xMax] - $origin_x) / $width - [[$inst getMaster] getWidth] / $width, \
            ($x - $origin_x) / $width) * $width}]
        set cell_width [[$inst getMaster] getWidth]
        set moved 1
        while {$moved} {
            set moved 0
            foreach spot $::clock_trunk_spots {
                lassign $spot spot_y spot_x0 spot_x1
                if {$spot_y == $origin_y && $x < $spot_x1 && $x + $cell_width > $spot_x0} {
                    set x [expr {$origin_x + int(ceil(double($spot_x1 - $origin_x) / $width)) * $width}]
                    set moved 1
                }
            }
        }
        if {$x + $cell_width > [$box xMax]} break
        lappend ::clock_trunk_spots [list $origin_y $x [expr {$x + $cell_width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $origin_y
        $inst setPlacementStatus FIRM
        return
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer at x y driving a new clock net, fed from the given net
proc trunk_buffer {name cell x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock_trunk: no master $cell"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    place_on_row $buffer [expr {int($x)}] [expr {int($y)}]
    lappend ::clock_trunk_cells $name
    return $output
}

# Repeaters along a run from x0 y0 to x1 y1, first upright and then
# across, none closer than step to the far end. Returns the net that
# reaches the far end.
proc trunk_run {name cell x0 y0 x1 y1 step net} {
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {int(ceil(double($length) / $step)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / ($count + 1)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
            set y $y1
        }
        set net [trunk_buffer "${name}_r$i" $cell $x $y $net]
    }
    return $net
}

# H branches over the sorted tap columns xs, all on the row y. Each branch
# point splits its columns into halves, so every column is reached over the
# same length and number of buffers. Returns a dict of column index to the
# net at that column.
proc trunk_tree {name cell xs first y net step} {
    set count [llength $xs]
    set center [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set node [trunk_buffer $name $cell $center $y $net]
    if {$count == 1} {
        return [dict create $first $node]
    }
    set half [expr {$count / 2}]
    set ends {}
    foreach part [list [lrange $xs 0 $half-1] [lrange $xs $half end]] side {w e} index [list $first [expr {$first + $half}]] {
        set target [expr {([lindex $part 0] + [lindex $part end]) / 2}]
        set branch [trunk_run "${name}$side" $cell $center $y $target $y $step $node]
        set ends [dict merge $ends [trunk_tree "${name}$side" $cell $part $index $y $branch $step]]
    }
    return $ends
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Sink pins split in halves across their longer side, until no group
# holds more than size
proc bisect_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set points [lmap sink $sinks { concat [list $sink] [pin_center $sink] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
        lappend groups {*}[bisect_sinks [lmap point $part { lindex $point 0 }] $size]
    }
    return $groups
}

# Index of the value in values nearest to x
proc nearest {x values} {
    set best 0
    for {set i 1} {$i < [llength $values]} {incr i} {
        if {abs($x - [lindex $values $i]) < abs($x - [lindex $values $best])} {
            set best $i
        }
    }
    return $best
}

proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [pin_center $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc move_sinks {sinks net} {
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Builds the trunk from the clock port to tap nets placed by region, moves
# every sink of the port's net onto its tap, and returns the tap nets and
# the nets behind clock gates, for clock_tree_synthesis -clk_nets.
#
# The trunk runs along the channel between array rows nearest the port and
# branches as an H over the array columns. Each column end feeds a tap for
# each of the column's tiles, with no tree below it, a tap for the
# registers in the column's channel, and the taps of the register groups
# nearest to it. The registers outside the array are halved across their
# longer side into groups of at most band_size, each with its own tap. The
# clock gates share a tap that gets no tree, so that their pins hang on one
# buffer.
proc clock_trunk_build {port array_master gate_pattern cell step band_size} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {$step * $dbu}]
    set ::clock_trunk_cells {}
    set ::clock_trunk_taps {}
    set ::clock_trunk_spots {}

    # Fixed cells that the trunk must clear
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" || [$inst isFixed]} {
            if {[[$inst getMaster] getType] eq "BLOCK"} continue
            set box [$inst getBBox]
            lappend ::clock_trunk_spots [list [$box yMin] [$box xMin] [$box xMax]]
        }
    }

    set bterm [$block findBTerm $port]
    set clock_net [$bterm getNet]
    lassign [port_center $bterm] port_x port_y
    lassign [array_spans $array_master] columns rows

    # Tap columns and trunk row
    # Each column's end stands in the channel on its west side, where the
    # column's clock pins face.
    set channel [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]
    set tap_xs [lmap span $columns { expr {[lindex $span 0] - $channel / 2} }]
    set trunk_y {}
    for {set row 1} {$row < [llength $rows]} {incr row} {
        set gap_y [expr {([lindex $rows $row-1 1] + [lindex $rows $row 0]) / 2}]
        if {$trunk_y eq {} || abs($gap_y - $port_y) < abs($trunk_y - $port_y)} {
            set trunk_y $gap_y
        }
    }

    # Sinks by kind
    # Registers in the channels between tiles get a tap for each column,
    # since a group that reached into a channel from a strip made its whole
    # tree as late as its farthest register.
    set array_west [expr {[lindex $columns 0 0] - $channel}]
    set array_east [lindex $columns end 1]
    set array_south [lindex $rows 0 0]
    set array_north [lindex $rows end 1]
    set gates {}
    set tiles [dict create]
    set channels [dict create]
    set registers {}
    foreach sink [$clock_net getITerms] {
        if {[$sink isOutputSignal]} continue
        set master [[[$sink getInst] getMaster] getName]
        lassign [pin_center $sink] x y
        if {[string match $gate_pattern $master]} {
            lappend gates $sink
        } elseif {$master eq $array_master} {
            dict lappend tiles [nearest $x $tap_xs] $sink
        } elseif {$x >= $array_west && $x <= $array_east && $y >= $array_south && $y <= $array_north} {
            dict lappend channels [nearest $x $tap_xs] $sink
        } else {
            lappend registers $sink
        }
    }

    # Root and H branches
    set root [trunk_buffer clock_trunk_root $cell [expr {$port_x + $dbu}] $port_y $clock_net]
    set first_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]
    set feed [trunk_run clock_trunk_feed $cell $port_x $trunk_y $first_x $trunk_y $step $root]
    set ends [trunk_tree clock_trunk_h $cell $tap_xs 0 $trunk_y $feed $step]

    # Tap drivers
    # A tap's driver stands at its sinks' centroid and is fed from the
    # nearest end of the H branches, up or down its channel first. Each
    # tile has a tap of its own in the channel beside its clock pin: one
    # tap for a column's four pins left them a slew of 250 ps at SS, which
    # slowed the tiles' outputs by 25 ps.
    set taps {}
    set index 0
    dict for {column sinks} $tiles {
        foreach sink $sinks {
            lappend taps [list tile$index $column [list $sink] 0]
            incr index
        }
    }
    dict for {column sinks} $channels {
        lappend taps [list channel$column $column $sinks 1]
    }
    set index 0
    foreach group [bisect_sinks $registers $band_size] {
        lassign [centroid $group] x
        lappend taps [list $index [nearest $x $tap_xs] $group 1]
        incr index
    }
    if {$gates ne {}} {
        lassign [centroid $gates] x
        lappend taps [list gates [nearest $x $tap_xs] $gates 0]
    }

    set tree_nets {}
    foreach tap $taps {
        lassign $tap region column sinks listed
        lassign [centroid $sinks] x y
        set end_x [lindex $tap_xs $column]
        if {[string match tile* $region]} {
            set x $end_x
        }
        set name clock_tap_$region
        set input [trunk_run ${name}_feed $cell $end_x $trunk_y $x $y $step [dict get $ends $column]]
        set net [trunk_buffer $name $cell $x $y $input]
        move_sinks $sinks $net
        lappend ::clock_trunk_taps [list [$net getName] [llength $sinks] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$listed} {
            lappend tree_nets [$net getName]
        }
    }

    # Nets behind the clock gates get trees of their own.
    foreach sink $gates {
        set gated [[[$sink getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
    return $tree_nets
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Clock pins below a net, through buffers, inverters and, unless told
# otherwise, clock gates
proc clock_leaves {net {through_gates 1}} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output NULL
            if {[string match BUF* $master] || [string match INV* $master]} {
                set output [$inst findITerm Y]
            } elseif {$through_gates && [$inst findITerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            } else {
                lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $leaves
}

proc register_leaves {net} {
    set block [ord::get_db_block]
    set pins {}
    foreach leaf [clock_leaves $net 0] {
        set inst [$block findInst [file dirname $leaf]]
        if {$inst ne "NULL" && [[$inst getMaster] getType] ne "BLOCK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend pins $leaf
        }
    }
    return $pins
}

proc mean_late_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {[dict exists $::clock_tree_delays $master]} {
            set arrival [expr {$arrival + [table_value [dict get $::clock_tree_delays $master] \
                [get_property [get_pins $pin] slew_max]]}]
        }
        lappend arrivals $arrival
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A hardened block's own clock tree delay at its clock pin, the rising
# max_clock_tree_path table of its slow timing view, as {slews delays}
proc clock_tree_table {lib_file pin_name} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set pin_at [string first "pin(\"$pin_name\")" $text]
    set path_at [string first "max_clock_tree_path" $text $pin_at]
    if {$pin_at < 0 || $path_at < 0} {
        error "clock_trunk: no max_clock_tree_path on pin $pin_name in $lib_file"
    }
    regexp -start $path_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template delays
    set template_at [string first "lu_table_template($template)" $text]
    regexp -start $template_at {index_1\("([^"]*)"\)} $text -> slews
    list [split $slews ,] [split $delays ,]
}

proc table_value {table x} {
    lassign $table xs ys
    for {set i 1} {$i < [llength $xs] - 1 && $x > [lindex $xs $i]} {incr i} {}
    set x0 [lindex $xs $i-1]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys $i-1]
    set y1 [lindex $ys $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Branches as {pin net}: the pin ahead of which delay goes, and the net
# whose leaves it clocks
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    foreach tap $::clock_trunk_taps {
        set net [$block findNet [lindex $tap 0]]
        set driver [[$net getFirstOutput] getInst]
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink isOutputSignal] || [$inst findITerm GCLK] eq "NULL"} continue
            lappend branches [list "[$inst getName]/[[$sink getMTerm] getName]" [[$inst findITerm GCLK] getNet]]
        }
        lappend branches [list "[$driver getName]/A" $net]
    }
    return $branches
}

# Register clock pins of a branch, and the clock pins of hardened blocks,
# whose own tree delay is added to their arrival
proc branch_leaves {net} {
    set block [ord::get_db_block]
    set leaves [register_leaves $net]
    foreach leaf [clock_leaves $net 0] {
        set inst [$block findInst [file dirname $leaf]]
        if {$inst ne "NULL" && [dict exists $::clock_tree_delays [[$inst getMaster] getName]]} {
            lappend leaves $leaf
        }
    }
    return $leaves
}

# The tree builder balances each tap on its own, and a gate's branch not at
# all. Each branch, a tap driver's input or a gate's clock pin, is then
# brought to the latest branch's mean register arrival at the late corner
# by buffers in series ahead of it. The first round stays short of the
# target, because the buffers' delay varies with their load, and the
# target stays that of the first round.
#
# The delay buffers are fixed beside their branch, because three of them
# left to the legalizer in the crowded west strip added 156 ps, not 99.
# Once balanced, the tree's cells are fixed in place, since later
# legalization moved a tap's first buffer 90 um and made it 100 ps late.
proc balance_clock_branches {cell step_ps rounds block_master block_lib block_pin} {
    set ::clock_tree_delays [dict create $block_master [clock_tree_table $block_lib $block_pin]]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set branches [clock_branches]
    set index 0
    for {set round 0} {$round <= $rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set rows {}
        foreach branch $branches {
            lassign $branch pin net
            set leaves [branch_leaves $net]
            if {$leaves ne {}} {
                lappend rows [list $pin [mean_late_arrival $leaves] [llength $leaves]]
            }
        }
        if {$round == 0} {
            set target [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
        }
        set added 0
        foreach row $rows {
            lassign $row pin mean count
            set buffers [expr {$round == $rounds ? 0 : max(0, int(($target - $mean) / $step_ps + ($round == 0 ? 0.0 : 0.5)))}]
            set inst [$block findInst [file dirname $pin]]
            lassign [$inst getLocation] x y
            for {set i 0} {$i < $buffers} {incr i} {
                set name clock_delay_$index
                insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $name -net_name ${name}_net
                set delay [get_full_name [lindex [get_cells ${name}*] end]]
                place_on_row [$block findInst $delay] $x $y
                lappend ::clock_trunk_cells $delay
                incr index
                incr added
            }
            puts [format "balance round %d: %-45s %6.1f ps over %4d leaves, %d buffers" $round $pin $mean $count $buffers]
        }
        if {$added == 0} break
    }
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
                $inst setPlacementStatus FIRM
            }
        }
    }
}

# Nets of the clock network from the trunk's root down
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue [list [[$block findInst clock_trunk_root] findITerm Y]]
    while {[llength $queue]} {
        set queue [lassign $queue output]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach name {Y GCLK} {
                set next [$inst findITerm $name]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Arrival at each tap driver and over its leaves, early (FF) and late (SS),
# in the tree as built
proc report_clock_taps {report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle [format "%-18s %6s %7s %7s  %-8s %-17s %-8s %-17s" tap sinks "x (um)" "y (um)" \
        "tap FF" "leaves FF" "tap SS" "leaves SS"]
    foreach tap $::clock_trunk_taps {
        lassign $tap net_name count x y
        set net [$block findNet $net_name]
        set output [get_pins "[[[$net getFirstOutput] getInst] getName]/Y"]
        set leaves [get_pins [clock_leaves $net]]
        set early [lsort -real [lmap pin $leaves { get_property $pin arrival_min_rise }]]
        set late [lsort -real [lmap pin $leaves { get_property $pin arrival_max_rise }]]
        puts $handle [format "%-18s %6d %7.1f %7.1f  %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $net_name $count $x $y \
            [get_property $output arrival_min_rise] [lindex $early 0] [lindex $early end] \
            [get_property $output arrival_max_rise] [lindex $late 0] [lindex $late end]]
    }
    close $handle
    puts [read [set handle [open $report]]]
    close $handle
}

# ----------------------------------------------------------------------------
# Port registers near the mean
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival over all registers,
# so a port register on an early or late leaf eats into the port-register
# skew limit. Each port register more than limit_ps from that mean moves
# its clock pin to the leaf net, among those whose buffer stands within
# reach_um, that arrives nearest the mean. Only the clock pin moves, and
# only between leaves below the regional taps, none of which is gated.
# Port registers are those that inputs reach and those that reach outputs,
# the clock and scan ports aside.
proc port_register_leaves {limit_ps reach_um} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    # The spare flops' tied clocks arrive nowhere and are left out.
    set clock_pins [all_registers -edge_triggered -clock_pins]
    set arrivals {}
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set inputs  [get_ports -quiet {smp_* rst_n}]
    set outputs [get_ports -quiet {thr_* cnt_*}]
    set ports {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            dict set ports [get_full_name $cell] 1
        }
    }

    # Leaf nets and their arrival, taken at the leaf buffer's output
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_clock_tap_* [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
        lassign [pin_center $output] x y
        lappend leaves [list [$output getNet] $arrival $x $y]
    }

    set moved 0
    set worst 0.0
    foreach name [dict keys $ports] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_*_clock_tap_* [[$driver getInst] getName]]} continue
        set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival - $mean) <= $limit_ps} continue
        lassign [pin_center $clock] x y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net leaf_arrival leaf_x leaf_y
            if {hypot($leaf_x - $x, $leaf_y - $y) > $reach_um * $dbu} continue
            if {$best eq "" || abs($leaf_arrival - $mean) < abs([lindex $best 1] - $mean)} {
                set best [list $net $leaf_arrival]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $mean) >= abs($arrival - $mean)} {
            puts [format "port_register_leaves: %s at %.1f ps, mean %.1f ps, no nearer leaf within %s um" \
                $name $arrival $mean $reach_um]
            continue
        }
        set from [[$clock getNet] getName]
        $clock disconnect
        $clock connect [lindex $best 0]
        incr moved
        puts [format "port_register_leaves: %s from %s (%.1f ps) to %s (%.1f ps at the leaf), mean %.1f ps" \
            $name $from $arrival [[lindex $best 0] getName] [lindex $best 1] $mean]
    }
    puts "port_register_leaves: [dict size $ports] port registers, $moved moved"
}
