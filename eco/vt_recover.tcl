# ============================================================================
# vt_recover.tcl : threshold-voltage recovery on a closed, routed level
# ============================================================================
# Moves cells of the routed database to a higher threshold voltage (SLVT to
# RVT or LVT, LVT to RVT) wherever the slack after the swap keeps the
# margins below. A Vt swap in this kit keeps the cell's outline and pins, so
# placement and wiring stay as they are, and the sign-off extraction of the
# closed level still holds. Clock-network cells, registers and the tiles'
# and SRAMs' views are left alone.
#
# Settings, from the environment:
#   ECO_LEVEL         corr_tile or corr_top
#   ECO_DEF           the closed database, as DEF
#   ECO_SPEF_DIR      the sign-off command's extraction of the closed level,
#                     SS.spef and FF.spef
#   ECO_TILE_VIEWS    corr_top only: the recovered tile's LEF and Liberty
#   ECO_OUT           folder for the new DEF, the swap list and the reports
#   ECO_SETUP_MARGIN  setup slack (ps) that every path through a swapped
#                     cell keeps at SS in mode func
#   ECO_HOLD_MARGIN   hold slack (ps) that no swap may take the level below,
#                     at SS and FF
#   ECO_SLACK_FLOOR   cells whose worst setup slack at SS is below this (ps)
#                     are not tried
#   ECO_KEEP_OUTPUTS  output ports whose fan-in keeps its flavour
#   ECO_KEEP_PINS     pins whose fan-in keeps its flavour
#
# Mode shift is not loaded here: its paths have at least 850 ps of setup
# slack, and a slower data cell only adds hold slack. The sign-off run of
# the recovered level times both modes.

set level      $::env(ECO_LEVEL)
set start_def  $::env(ECO_DEF)
set spef_dir   $::env(ECO_SPEF_DIR)
set out_dir    $::env(ECO_OUT)
set setup_margin [expr {double($::env(ECO_SETUP_MARGIN))}]
set hold_margin  [expr {double($::env(ECO_HOLD_MARGIN))}]
set slack_floor  [expr {double($::env(ECO_SLACK_FLOOR))}]
file mkdir $out_dir

source flow/$level/setup.tcl

# The top sees the recovered tile through that tile's own views.
if {$level eq "corr_top"} {
    set tile_views $::env(ECO_TILE_VIEWS)
    set macro_lefs [list \
        $kit/lef/fakeregfile_128x64.lef \
        $kit/lef/fakeram7_128x64.lef \
        $tile_views/corr_tile.lef]
    set macro_libs {}
    foreach corner $corners {
        dict set macro_libs $corner [list \
            $kit/lib/NLDM/fakeregfile_128x64.lib \
            $kit/lib/NLDM/fakeram7_128x64.lib \
            $tile_views/corr_tile_$corner.lib]
    }
}

read_kit
read_def $start_def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# The self-test tightens a limit here, to see that its violations are found.
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
    source $::env(ECO_EXTRA_SDC)
}
foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
}

proc summary {label} {
    global corners
    set line [format "%-8s" $label]
    foreach corner $corners {
        append line [format "  setup %s %8.1f  hold %s %7.1f" $corner \
            [worst_slack -max -scene $corner] $corner [worst_slack -min -scene $corner]]
    }
    return $line
}

set report [open $out_dir/eco.log w]
proc note {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}
note "vt_recover: $level from $start_def"
note "margins: setup $setup_margin ps at SS, hold $hold_margin ps at SS and FF; cells under $slack_floor ps of setup slack are not tried"
note [summary before]
set setup_start [worst_slack -max -scene SS]
set hold_start [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
set hold_floor [expr {min($hold_start, $hold_margin)}]

# Pins over a slew or load limit before any swap; no swap may add one.
# The timer gives a net under case analysis no slew, while sign-off holds
# the scan_en tree to the limits like any net, so the case is lifted while
# the limits are read. Without that, a swap to RVT on that tree took one
# pin to 354 ps at SS against the limit of 320 ps.
proc limit_violators {} {
    global out_dir
    set pins {}
    unset_case_analysis [get_ports scan_en]
    foreach kind {max_slew max_capacitance} {
        set file $out_dir/check_$kind.rpt
        file delete $file
        report_check_types -$kind -violators > $file
        if {![file exists $file]} {
            error "vt_recover: report_check_types -$kind wrote no report"
        }
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[string match "*(VIOLATED)*" $line]} {
                lappend pins [lindex [string trim $line] 0]
            }
        }
        close $handle
    }
    set_case_analysis 0 [get_ports scan_en]
    return [lsort -unique $pins]
}
set start_violators [limit_violators]
note "pins over a slew or load limit before the swaps: [llength $start_violators]"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Standard cells of SLVT or LVT that are not sequential, not on a clock
# net and not fixed; the worst setup slack at SS over their pins orders
# them, most slack first.
proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return ""
}
proc with_flavour {master vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" other
    return $other
}

# Cells that drive the outputs listed in ECO_KEEP_OUTPUTS keep their
# flavour, for a level above that has no slack to give on paths through them.
set kept_outputs [expr {[info exists ::env(ECO_KEEP_OUTPUTS)] ? $::env(ECO_KEEP_OUTPUTS) : ""}]
set kept [dict create]
if {$kept_outputs ne ""} {
    set ports [get_ports -quiet $kept_outputs]
    if {![llength $ports]} {
        error "vt_recover: no output matches ECO_KEEP_OUTPUTS ($kept_outputs)"
    }
    foreach cell [get_fanin -to $ports -only_cells] {
        dict set kept [get_full_name $cell] 1
    }
}

# Cells in the fan-in of the pins listed in ECO_KEEP_PINS keep theirs too.
set kept_pins [expr {[info exists ::env(ECO_KEEP_PINS)] ? $::env(ECO_KEEP_PINS) : ""}]
if {$kept_pins ne ""} {
    set pins [get_pins -quiet $kept_pins]
    if {![llength $pins]} {
        error "vt_recover: no pin matches ECO_KEEP_PINS ($kept_pins)"
    }
    foreach cell [get_fanin -to $pins -only_cells] {
        dict set kept [get_full_name $cell] 1
    }
}

set block [ord::get_db_block]
set candidates {}
set skipped_clock 0
set skipped_seq 0
set skipped_kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [flavour_of $master]
    if {$vt eq "" || $vt eq "R"} { continue }
    if {[$inst isDoNotTouch]} { continue }
    set name [$inst getName]
    if {[dict exists $kept $name]} {
        incr skipped_kept
        continue
    }
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { continue }
    # Taps, fillers and decaps have no timing view and no part here.
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} { continue }
    if {[get_property $lib_cell is_sequential]} {
        incr skipped_seq
        continue
    }
    set on_clock 0
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { set on_clock 1 }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    if {$on_clock} {
        incr skipped_clock
        continue
    }
    lappend candidates [list $name $master $worst]
}
set candidates [lsort -real -decreasing -index 2 $candidates]
note "candidates: [llength $candidates] SLVT and LVT cells; left alone: $skipped_clock on clock nets, $skipped_seq sequential"
if {$kept_outputs ne "" || $kept_pins ne ""} {
    note "kept for the outputs $kept_outputs and the pins $kept_pins: $skipped_kept cells"
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Each cell goes to RVT if every path through it keeps the setup margin,
# else an SLVT cell to LVT, else it stays. The check is made after the swap,
# on the swapped cell's own pins, so that every path through a cell that
# changed has been timed in its final state by the last swap on it.
proc worst_through {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set swaps {}
set tried 0
foreach entry $candidates {
    lassign $entry name master slack
    if {$slack < $slack_floor} { continue }
    incr tried
    set vt [flavour_of $master]
    set choices [list [with_flavour $master R]]
    if {$vt eq "SL"} { lappend choices [with_flavour $master L] }
    foreach target $choices {
        if {[get_lib_cells -quiet */$target] eq ""} { continue }
        replace_cell $name $target
        if {[worst_through $name] >= $setup_margin} {
            lappend swaps [list $name $master $target]
            break
        }
        replace_cell $name $master
    }
}
note "tried [expr {$tried}] cells from [format %.0f $slack_floor] ps of slack up: [llength $swaps] swapped"
note [summary swapped]

# ----------------------------------------------------------------------------
# Setup after all swaps
# ----------------------------------------------------------------------------
# A swapped cell's input pins load its driver a little differently, so a
# path that no swapped cell lies on can still lose a few tenths of a
# picosecond. Swaps on the paths under the margin are taken back until the
# margin holds again.
proc take_back {names} {
    global swaps
    set keep {}
    set count 0
    foreach swap $swaps {
        lassign $swap name master target
        if {[dict exists $names $name]} {
            replace_cell $name $master
            incr count
        } else {
            lappend keep $swap
        }
    }
    set swaps $keep
    return $count
}

proc cells_on_paths {paths} {
    set names [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {[string first / $pin] > 0} {
                dict set names [file dirname $pin] 1
            }
        }
    }
    return $names
}

# Cells that drive the side inputs of the paths' cells. The timer carries
# the slowest slew over all of a cell's inputs, so a swapped side driver
# can slow a path that no swapped cell lies on.
proc side_drivers_of_paths {paths} {
    set names [dict create]
    foreach cell [dict keys [cells_on_paths $paths]] {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $cell] -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set names [file dirname [get_full_name $driver]] 1
            }
        }
    }
    return $names
}

set setup_target [expr {min($setup_start, $setup_margin)}]
set undone_setup 0
for {set round 0} {$round < 20} {incr round} {
    if {[worst_slack -max -scene SS] >= $setup_target} { break }
    set paths [find_timing_paths -path_delay max -scene SS -group_path_count 500 \
        -slack_max $setup_target]
    set count [take_back [cells_on_paths $paths]]
    if {$count == 0} {
        set count [take_back [side_drivers_of_paths $paths]]
    }
    incr undone_setup $count
    if {$count == 0} {
        note "round $round: setup under $setup_target ps, and no swapped cell is on those paths or drives them"
        break
    }
}
note "taken back for setup: $undone_setup"

# ----------------------------------------------------------------------------
# Slew, capacitance and hold
# ----------------------------------------------------------------------------
# A weaker cell may miss a slew or load limit, or (through a slower slope
# into a register) take hold slack. Such swaps are taken back, the latest
# first, until the level is as clean as it started.
set undone 0
for {set round 0} {$round < 20} {incr round} {
    set bad {}
    foreach pin [limit_violators] {
        if {[lsearch -exact $start_violators $pin] < 0} { lappend bad $pin }
    }
    set hold_now [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
    if {$bad eq {} && $hold_now >= $hold_floor} { break }
    set names [dict create]
    foreach pin $bad {
        dict set names [file dirname $pin] 1
        # the driver of a load pin over its slew limit
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne ""} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set names [file dirname [get_full_name $driver]] 1
            }
        }
    }
    if {$hold_now < $hold_floor} {
        foreach corner {SS FF} {
            set paths [find_timing_paths -path_delay min -scene $corner -group_path_count 500 \
                -slack_max $hold_floor]
            set names [dict merge $names [cells_on_paths $paths]]
        }
    }
    set count [take_back $names]
    incr undone $count
    if {$count == 0} {
        note "round $round: limits or hold missed, and no swapped cell is on them"
        break
    }
}
note "taken back for slew, load or hold: $undone"
note [summary final]

set final_setup [worst_slack -max -scene SS]
set final_hold [expr {min([worst_slack -min -scene SS], [worst_slack -min -scene FF])}]
set new_violators {}
foreach pin [limit_violators] {
    if {[lsearch -exact $start_violators $pin] < 0} { lappend new_violators $pin }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set list [open $out_dir/swaps.tsv w]
puts $list "# Generated by eco/vt_recover.tcl from $start_def; do not edit."
puts $list "instance\tfrom\tto"
foreach swap $swaps {
    puts $list [join $swap \t]
}
close $list

set counts [dict create]
foreach swap $swaps {
    lassign $swap name master target
    dict incr counts "[flavour_of $master] to [flavour_of $target]"
}
dict for {kind count} $counts {
    note "swapped $kind: $count"
}

write_def $out_dir/6_final.def
write_db $out_dir/6_final.odb
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $out_dir/setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $out_dir/hold_FF.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1 > $out_dir/hold_SS.rpt

set failed 0
if {$final_setup < min($setup_start, $setup_margin)} {
    note "FAIL: setup slack $final_setup ps is under [expr {min($setup_start, $setup_margin)}] ps"
    set failed 1
}
if {$final_hold < $hold_floor} {
    note "FAIL: hold slack $final_hold ps is under $hold_floor ps"
    set failed 1
}
if {$new_violators ne {}} {
    note "FAIL: new slew or load violations at [llength $new_violators] pins: [lrange $new_violators 0 9]"
    set failed 1
}
close $report
if {$failed} { exit 1 }
