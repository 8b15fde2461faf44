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
# The site on the row under x y for a cell of the master, clear of the
# spots already taken, as {x y orient}, or {} where no row lies under the
# point. The site is taken.
proc row_site {master x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set width [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set cell_width [$master getWidth]
        set x [expr {$origin_x + min(([$box xMax] - $origin_x) / $width - $cell_width / $width, \
            ($x - $origin_x) / $width) * $width}]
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
        return [list $x $origin_y [$row getOrient]]
    }
    return {}
}

# A trunk cell is fixed on the site grid of the row under x y, so that
# legalization moves the logic around it and not the trunk. Where no row
# lies under the point, the cell is left for the legalizer.
proc place_on_row {inst x y} {
    set site [row_site [$inst getMaster] $x $y]
    if {$site eq {}} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# A hard placement blockage holds a trunk cell's site and is lifted once
# the cell stands on it
proc reserve_site {site master} {
    lassign $site x y
    odb::dbBlockage_create [ord::get_db_block] $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
}

proc release_site {inst} {
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set reserved [$blockage getBBox]
        if {[$reserved xMin] == [$box xMin] && [$reserved yMin] == [$box yMin] &&
            [$reserved xMax] == [$box xMax] && [$reserved yMax] == [$box yMax]} {
            odb::dbBlockage_destroy $blockage
            incr ::clock_trunk_released
            return
        }
    }
}

# A buffer at x y driving a new clock net, fed from the given net. While
# sites are reserved, only the site is blocked and the net is a name.
proc trunk_buffer {name cell x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock_trunk: no master $cell"
    }
    lappend ::clock_trunk_cells $name
    if {$::clock_trunk_reserving} {
        set site [row_site $master [expr {int($x)}] [expr {int($y)}]]
        if {$site ne {}} {
            reserve_site $site $master
        }
        return "${name}_net"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    place_on_row $buffer [expr {int($x)}] [expr {int($y)}]
    release_site $buffer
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
# holds more than size or spans more than length (database units)
proc bisect_sinks {sinks size length} {
    set points [lmap sink $sinks { concat [list $sink] [pin_center $sink] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && max($width, $height) <= $length)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
        lappend groups {*}[bisect_sinks [lmap point $part { lindex $point 0 }] $size $length]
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
# Port, tap columns, trunk row and array outline, from the clock port and
# the instances of the array's master, as a dict. Each column's end stands
# in the channel on its west side, where the column's clock pins face. The
# trunk runs along the channel between array rows nearest the port.
proc trunk_frame {port array_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    lassign [port_center $bterm] port_x port_y
    lassign [array_spans $array_master] columns rows
    set channel [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]
    set trunk_y {}
    for {set row 1} {$row < [llength $rows]} {incr row} {
        set gap_y [expr {([lindex $rows $row-1 1] + [lindex $rows $row 0]) / 2}]
        if {$trunk_y eq {} || abs($gap_y - $port_y) < abs($trunk_y - $port_y)} {
            set trunk_y $gap_y
        }
    }
    dict create net [$bterm getNet] port_x $port_x port_y $port_y trunk_y $trunk_y \
        tap_xs [lmap span $columns { expr {[lindex $span 0] - $channel / 2} }] \
        row_ys [lmap span $rows { expr {([lindex $span 0] + [lindex $span 1]) / 2} }] \
        west [expr {[lindex $columns 0 0] - $channel}] east [lindex $columns end 1] \
        south [lindex $rows 0 0] north [lindex $rows end 1]
}

# Spots of the fixed cells that the trunk must clear
proc trunk_spots {} {
    set ::clock_trunk_spots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" || [$inst isFixed]} {
            if {[[$inst getMaster] getType] eq "BLOCK"} continue
            set box [$inst getBBox]
            lappend ::clock_trunk_spots [list [$box yMin] [$box xMin] [$box xMax]]
        }
    }
}

# Root, feed and H branches over the tap columns, and a tap in the channel
# beside each tile's clock pin, fed from the nearest end of the H up or
# down its channel. One tap for a column's four pins left them a slew of
# 250 ps at SS, which slowed the tiles' outputs by 25 ps. Returns the ends
# of the H and the tile taps as {name column pins x y}.
proc trunk_spine {frame array_master cell step} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    dict with frame {}
    set root [trunk_buffer clock_trunk_root $cell [expr {$port_x + $dbu}] $port_y $net]
    set first_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]
    set feed [trunk_run clock_trunk_feed $cell $port_x $trunk_y $first_x $trunk_y $step $root]
    set ends [trunk_tree clock_trunk_h $cell $tap_xs 0 $trunk_y $feed $step]

    set pins {}
    foreach sink [$net getITerms] {
        if {![$sink isOutputSignal] && [[[$sink getInst] getMaster] getName] eq $array_master} {
            lappend pins [list [[$sink getInst] getName] $sink]
        }
    }
    set taps {}
    set index 0
    foreach pin [lsort -dictionary -index 0 $pins] {
        set sink [lindex $pin 1]
        lassign [pin_center $sink] x y
        set column [nearest $x $tap_xs]
        set x [lindex $tap_xs $column]
        set name clock_tap_tile$index
        set input [trunk_run ${name}_feed $cell $x $trunk_y $x $y $step [dict get $ends $column]]
        lappend taps [list $name [list $sink] $x $y [trunk_buffer $name $cell $x $y $input]]
        incr index
    }
    list $ends $taps
}

# The sites of the root, feed, H and tile taps follow from the floorplan
# alone. Placement blockages hold them before global placement, so that
# the logic is placed around them and not pushed aside once the trunk
# stands. clock_trunk_build lifts each blockage as its cell takes the site.
proc clock_trunk_reserve {port array_master cell step} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ::clock_trunk_cells {}
    set ::clock_trunk_reserving 1
    trunk_spots
    trunk_spine [trunk_frame $port $array_master] $array_master $cell [expr {$step * $dbu}]
    set ::clock_trunk_reserving 0
    puts "clock_trunk: [llength $::clock_trunk_cells] trunk sites reserved"
}

# Builds the trunk from the clock port to tap nets placed by region, moves
# every sink of the port's net onto its tap, and returns the tap nets and
# the nets behind clock gates, for clock_tree_synthesis -clk_nets.
#
# Registers outside the array are grouped by strip and halved across their
# longer side into groups of at most band_size that span at most
# band_length um, each with its own tap at its centroid, fed from the
# nearest column end. A group that reached round a corner from one strip
# into the next, or along the east strip, made its tree twice as deep as a
# compact group of the west strip. Registers in a column's channel
# get a tap for each array row, since one tap for the whole channel left a
# tree of 170 ps at SS. The clock gates share a tap that gets no tree, so
# that their pins hang on one buffer.
#
# The memories' clock pins stay on the port's net, outside every tree,
# until macro_clock_feed gives each its own buffer. Within a tap's tree
# they made the tree builder add two levels, and the north and south
# strips' trees took 115 to 200 ps at SS against the west strip's 93 to
# 118 ps.
proc clock_trunk_build {port array_master gate_pattern cell step band_size band_length} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {$step * $dbu}]
    set ::clock_trunk_cells {}
    set ::clock_trunk_taps {}
    set ::clock_trunk_reserving 0
    set ::clock_trunk_released 0
    trunk_spots

    # Sinks by kind
    set frame [trunk_frame $port $array_master]
    dict with frame {}
    set gates {}
    set channels [dict create]
    set strips [dict create]
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set master [[[$sink getInst] getMaster] getName]
        lassign [pin_center $sink] x y
        if {[string match $gate_pattern $master]} {
            lappend gates $sink
        } elseif {$master eq $array_master || [[[$sink getInst] getMaster] getType] eq "BLOCK"} {
            continue
        } elseif {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
            dict lappend channels "[nearest $x $tap_xs]r[nearest $y $row_ys]" $sink
        } elseif {$x < $west} {
            dict lappend strips west $sink
        } elseif {$x > $east} {
            dict lappend strips east $sink
        } else {
            dict lappend strips [expr {$y < $south ? "south" : "north"}] $sink
        }
    }

    # Root, H and tile taps
    lassign [trunk_spine $frame $array_master $cell $step] ends tile_taps
    set tree_nets {}
    foreach tap $tile_taps {
        lassign $tap name sinks x y tap_net
        move_sinks $sinks $tap_net
        lappend ::clock_trunk_taps [list [$tap_net getName] 1 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "clock_trunk: $::clock_trunk_released of [llength $::clock_trunk_cells] trunk cells took a reserved site"

    # A site that no cell took is freed for the legalizer.
    set master [[ord::get_db] findMaster $cell]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box dx] == [$master getWidth] && [$box dy] == [$master getHeight]} {
            odb::dbBlockage_destroy $blockage
            puts "clock_trunk: a reserved site was left free"
        }
    }

    # Register taps
    set taps {}
    foreach key [lsort -dictionary [dict keys $channels]] {
        set sinks [dict get $channels $key]
        lappend taps [list channel$key [lindex [split $key r] 0] $sinks 1]
    }
    set index 0
    foreach strip [lsort [dict keys $strips]] {
        foreach group [bisect_sinks [dict get $strips $strip] $band_size [expr {$band_length * $dbu}]] {
            lassign [centroid $group] x
            lappend taps [list $index [nearest $x $tap_xs] $group 1]
            incr index
        }
    }
    if {$gates ne {}} {
        lassign [centroid $gates] x
        lappend taps [list gates [nearest $x $tap_xs] $gates 0]
    }

    foreach tap $taps {
        lassign $tap region column sinks listed
        lassign [centroid $sinks] x y
        set end_x [lindex $tap_xs $column]
        set name clock_tap_$region
        set input [trunk_run ${name}_feed $cell $end_x $trunk_y $x $y $step [dict get $ends $column]]
        set tap_net [trunk_buffer $name $cell $x $y $input]
        move_sinks $sinks $tap_net
        lappend ::clock_trunk_taps [list [$tap_net getName] [llength $sinks] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$listed} {
            lappend tree_nets [$tap_net getName]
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

# Nets of the taps, from the build or, in a later session, from the names
# of their drivers
proc trunk_tap_nets {} {
    if {[info exists ::clock_trunk_taps] && $::clock_trunk_taps ne {}} {
        return [lmap tap $::clock_trunk_taps { lindex $tap 0 }]
    }
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clock_tap_* $name] && ![string match *_feed_r* $name]} {
            lappend nets [[[$inst findITerm Y] getNet] getName]
        }
    }
    return [lsort -dictionary $nets]
}

# Branches as {pin net}: the pin ahead of which delay goes, and the net
# whose leaves it clocks
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches {}
    foreach net_name [trunk_tap_nets] {
        set net [$block findNet $net_name]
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

# Mean late arrival of each branch's leaves as {pin mean count}
proc branch_means {branches} {
    set rows {}
    foreach branch $branches {
        lassign $branch pin net
        set leaves [branch_leaves $net]
        if {$leaves ne {}} {
            lappend rows [list $pin [mean_late_arrival $leaves] [llength $leaves]]
        }
    }
    return $rows
}

proc mean_of {rows} {
    set means [lmap row $rows { lindex $row 1 }]
    expr {[tcl::mathop::+ {*}$means] / [llength $means]}
}

proc spread_of {rows} {
    set means [lmap row $rows { lindex $row 1 }]
    expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}
}

# Delay buffers in series ahead of a pin, nearest first
proc delay_chain {pin} {
    set block [ord::get_db_block]
    set chain {}
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
        set inst [$driver getInst]
        if {![string match clock_delay_* [$inst getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}

# Buffers added ahead of a pin, each fixed beside the pin's cell
proc add_delays {pin count cell prefix} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst [file dirname $pin]]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
        set name $prefix[incr ::clock_delay_index]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        set delay [[[[$inst findITerm [file tail $pin]] getNet] getFirstOutput] getInst]
        place_on_row $delay $x $y
        lappend ::clock_trunk_cells [$delay getName]
    }
    $inst setDoNotTouch $kept
}

# The nearest delay buffers ahead of a pin taken out, at most count
proc remove_delays {pin count} {
    set removed 0
    foreach inst [lrange [delay_chain $pin] 0 [expr {$count - 1}]] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}

proc fix_clock_cells {} {
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
                $inst setPlacementStatus FIRM
            }
        }
    }
}

# The tree builder balances each tap on its own, and a gate's branch not at
# all. Each branch, a tap driver's input or a gate's clock pin, is then
# brought towards the mean of the branches' mean register arrivals at the
# late corner by buffers in series ahead of it, on placement estimates.
# The first round stays short of the target, because the buffers' delay
# varies with their load, and the target stays that of the first round.
# Branches later than the mean get none. This is a first estimate only:
# rebalance_clock_branches trims it on the global routes.
#
# The delay buffers are fixed beside their branch, because three of them
# left to the legalizer in the crowded west strip added 156 ps, not 99.
# Once balanced, the tree's cells are fixed in place, since later
# legalization moved a tap's first buffer 90 um and made it 100 ps late.
proc balance_clock_branches {cell step_ps rounds block_master block_lib block_pin} {
    set ::clock_tree_delays [dict create $block_master [clock_tree_table $block_lib $block_pin]]
    set ::clock_delay_index 0
    set branches [clock_branches]
    for {set round 0} {$round <= $rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set rows [branch_means $branches]
        if {$round == 0} {
            set target [mean_of $rows]
        }
        puts [format "balance round %d: target %.1f ps, branch means spread over %.1f ps" \
            $round $target [spread_of $rows]]
        set changed 0
        foreach row $rows {
            lassign $row pin mean count
            set buffers [expr {$round == $rounds ? 0 : round(($target - $mean) / $step_ps - ($round == 0 ? 0.5 : 0.0))}]
            if {$buffers > 0} {
                add_delays $pin $buffers $cell clock_delay_
                incr changed $buffers
            } elseif {$buffers < 0} {
                set buffers -[remove_delays $pin [expr {-$buffers}]]
                incr changed [expr {-$buffers}]
            }
            puts [format "balance round %d: %-45s %6.1f ps over %4d leaves, %+d buffers" $round $pin $mean $count $buffers]
        }
        if {$changed == 0} break
    }
    fix_clock_cells
}

# Balance on the global routes. Each branch's mean register arrival at the
# late corner is taken on the routed wires, and delay buffers are added to
# or taken from its chain towards the mean of all branches. The target is
# that of the first round, so that it does not creep up with the delay
# that the early branches take on. Against the placement estimate, the
# routed feeds had moved the taps apart by up to 61 ps. The cells that
# moved are routed again.
proc rebalance_clock_branches {cell step_ps rounds block_master block_lib block_pin report} {
    set ::clock_tree_delays [dict create $block_master [clock_tree_table $block_lib $block_pin]]
    set ::clock_delay_index 0
    set ::clock_trunk_cells {}
    set branches [clock_branches]
    set handle [open $report w]
    for {set round 0} {1} {incr round} {
        estimate_parasitics -global_routing
        set rows [branch_means $branches]
        if {$round == 0} {
            set target [mean_of $rows]
        }
        set line [format "round %d: target %.1f ps, branch means %.1f to %.1f ps" $round $target \
            [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]]
        puts $handle $line
        puts "rebalance $line"
        if {$round == $rounds} break

        trunk_spots
        global_route -start_incremental
        set changed 0
        foreach row $rows {
            lassign $row pin mean count
            set buffers [expr {round(($target - $mean) / $step_ps)}]
            if {$buffers > 0} {
                add_delays $pin $buffers $cell clock_delay_grt_
            } elseif {$buffers < 0} {
                set buffers -[remove_delays $pin [expr {-$buffers}]]
            }
            incr changed [expr {abs($buffers)}]
            puts $handle [format "  %-45s %6.1f ps over %4d leaves, %+d buffers" $pin $mean $count $buffers]
        }
        detailed_placement
        global_route -end_incremental
        if {$changed == 0} break
    }
    close $handle
    fix_clock_cells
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
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $report w]
    puts $handle [format "%-24s %6s %7s %7s  %-8s %-17s %-8s %-17s" tap sinks "x (um)" "y (um)" \
        "tap FF" "leaves FF" "tap SS" "leaves SS"]
    foreach net_name [trunk_tap_nets] {
        set net [$block findNet $net_name]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set output [get_pins "[$driver getName]/Y"]
        set leaves [get_pins [clock_leaves $net]]
        if {$leaves eq {}} continue
        set early [lsort -real [lmap pin $leaves { get_property $pin arrival_min_rise }]]
        set late [lsort -real [lmap pin $leaves { get_property $pin arrival_max_rise }]]
        puts $handle [format "%-24s %6d %7.1f %7.1f  %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $net_name \
            [expr {[llength [$net getITerms]] - 1}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [get_property $output arrival_min_rise] [lindex $early 0] [lindex $early end] \
            [get_property $output arrival_max_rise] [lindex $late 0] [lindex $late end]]
    }
    close $handle
    puts [read [set handle [open $report]]]
    close $handle
}
