# ============================================================================
# carry_window.tcl : arrival windows at one carry full adder
# ============================================================================

source scripts/check_lib.tcl

set level      $::env(WINDOW_LEVEL)
set report_dir $::env(WINDOW_REPORT_DIR)
set session    [file tail $report_dir]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The tile alone takes its own SDC without source latency. Flat, the top's
# SDC holds scan_en low unless WINDOW_FREE_SCAN_EN is 1.
read_corner SS
if {$level eq "tile"} {
    require_files $::env(WINDOW_TILE_NETLIST) $::env(WINDOW_TILE_SPEF)
    read_verilog $::env(WINDOW_TILE_NETLIST)
    link_design corr_tile
    read_spef $::env(WINDOW_TILE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/corr_tile.func.sdc
    set_propagated_clock [all_clocks]
    set prefix ""
} else {
    require_files $::env(WINDOW_TOP_NETLIST) $::env(WINDOW_TOP_SPEF) \
        $::env(WINDOW_TILE_NETLIST) $::env(WINDOW_TILE_SPEF)
    read_verilog $::env(WINDOW_TOP_NETLIST)
    read_verilog $::env(WINDOW_TILE_NETLIST)
    link_design corr_top
    read_spef $::env(WINDOW_TOP_SPEF)
    foreach cell [get_cells -filter "ref_name == corr_tile" *] {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $cell]] $::env(WINDOW_TILE_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc constraints/corr_top.func.sdc
    if {$::env(WINDOW_FREE_SCAN_EN) eq "1"} {
        unset_case_analysis [get_ports scan_en]
    }
    set prefix "g_tile\[0\].u_tile/"
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Carry path
# ----------------------------------------------------------------------------
set start_pin [get_pins -quiet [escaped "$prefix$::env(WINDOW_STARTPOINT)"]]
set end_pin [get_pins -quiet [escaped "$prefix$::env(WINDOW_ENDPOINT)"]]
if {$start_pin eq "" || $end_pin eq ""} {
    result 0 "carry path" "no pin $prefix$::env(WINDOW_STARTPOINT) or $prefix$::env(WINDOW_ENDPOINT)"
    finish_check "carry window $session"
}
with_output_to_variable text {
    report_checks -path_delay max -from $start_pin -to $end_pin -digits 2 -fields {input_pins}
}
set handle [open $report_dir/path.rpt w]
puts $handle $text
close $handle

# Each full adder's CI to CON arc on the path, with its delay and edges
set input ""
set path_arcs {}
foreach line [split $text \n] {
    if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+([v^])\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay edge inst pin master]} {
        if {[string match FA* $master] && $pin eq "CON" && [lindex $input 0] eq "$inst/CI"} {
            dict set path_arcs $inst [list $delay "CI [lindex $input 1] -> CON $edge"]
        }
        set input [list "$inst/$pin" $edge]
    }
}
if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    result 0 "carry path" "no path from $prefix$::env(WINDOW_STARTPOINT) to $prefix$::env(WINDOW_ENDPOINT)"
    finish_check "carry window $session"
}
info_line "path slack" "$slack ps, [dict size $path_arcs] CI to CON arcs"

# ----------------------------------------------------------------------------
# Adder
# ----------------------------------------------------------------------------
# WINDOW_ADDER names an instance inside the tile, otherwise the first full
# adder whose carry arc lies on the path is taken.
if {$::env(WINDOW_ADDER) ne ""} {
    set adder "$prefix$::env(WINDOW_ADDER)"
} elseif {[dict size $path_arcs]} {
    set adder [lindex [dict keys $path_arcs] 0]
} else {
    set adder ""
}
set cell ""
if {$adder ne ""} {
    set cell [get_cells -quiet [escaped $adder]]
}
if {$cell eq ""} {
    result 0 "adder" [expr {$adder eq "" ? "no CI to CON arc on the path" : "no instance $adder"}]
    finish_check "carry window $session"
}
set master [get_property $cell ref_name]
if {![string match FA* $master]} {
    result 0 "adder" "$adder is a $master, not a full adder"
    finish_check "carry window $session"
}
info_line "adder" "$adder ($master)"

# ----------------------------------------------------------------------------
# Arrival windows and slews
# ----------------------------------------------------------------------------
# Early is the min arrival and late the max, in ps, as the timer derates
# them.
set window_columns {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall
    slew_min_rise slew_max_rise slew_min_fall slew_max_fall}
set windows {}
set untimed {}
foreach name {A B CI} {
    set pin [get_pins [escaped "$adder/$name"]]
    set figures {}
    foreach column $window_columns {
        set value [get_property $pin $column]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend untimed "$name $column"
            set value ""
        }
        lappend figures $value
    }
    dict set windows $name $figures
    if {"" in $figures} continue
    lassign $figures early_rise late_rise early_fall late_fall slew_early_rise slew_late_rise \
        slew_early_fall slew_late_fall
    info_line "window $name" [format "rise %.2f to %.2f, fall %.2f to %.2f ps" \
        $early_rise $late_rise $early_fall $late_fall]
    info_line "slew $name" [format "rise %.2f to %.2f, fall %.2f to %.2f ps" \
        $slew_early_rise $slew_late_rise $slew_early_fall $slew_late_fall]
}
result [expr {![llength $untimed]}] "windows" \
    [expr {[llength $untimed] ? "no arrival or slew at [some $untimed]" : "A, B and CI timed early and late"}]

# ----------------------------------------------------------------------------
# Carry arc
# ----------------------------------------------------------------------------
# The path's figure is derated. The arc's own delays are not, and are the
# largest over its conditional arcs.
set ci_pin [get_pins [escaped "$adder/CI"]]
set con_pin [get_pins [escaped "$adder/CON"]]
set arc_max {rise "" fall ""}
foreach arc [get_timing_edges -from $ci_pin -to $con_pin] {
    foreach edge {rise fall} {
        set delay [get_property $arc delay_max_$edge]
        if {[string is double -strict $delay]
                && ([dict get $arc_max $edge] eq "" || $delay > [dict get $arc_max $edge])} {
            dict set arc_max $edge $delay
        }
    }
}
if {[dict exists $path_arcs $adder]} {
    lassign [dict get $path_arcs $adder] path_delay path_edges
    info_line "carry arc on the path" "$path_delay ps, $path_edges"
} else {
    set path_delay ""
    set path_edges ""
    info_line "carry arc on the path" "none, the CI to CON arc of $adder is off the path"
}
set timed [expr {[dict get $arc_max rise] ne "" && [dict get $arc_max fall] ne ""}]
result $timed "carry arc" [expr {$timed ? [format "CI to CON max, CON rise %.2f ps, CON fall %.2f ps" \
    [dict get $arc_max rise] [dict get $arc_max fall]] : "no delay on the CI to CON arc of $adder"}]

with_output_to_variable calculation {
    report_dcalc -from $ci_pin -to $con_pin -max -digits 2
}
set handle [open $report_dir/dcalc.rpt w]
puts $handle "$adder CI to CON\n$calculation"
close $handle

# ----------------------------------------------------------------------------
# Constants near the adder
# ----------------------------------------------------------------------------
# For each input: the logic value that constant propagation leaves on the
# pin and on its driver, the constant pins of its fan-in cone back to the
# launching registers, the launching registers whose scan enable is held,
# and whether scan_en's fan-out reaches the cone at all.
proc logic_value {pin} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1 X}} {
        error "logic value '$value' of [get_full_name $pin]"
    }
    return $value
}

set scan_en_reach {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -trace_arcs all] {
    dict set scan_en_reach [get_full_name $pin] 1
}
set scan_en_load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] \
    -filter {direction == input}] 0]
info_line "scan_en" "[logic_value $scan_en_load] at [get_full_name $scan_en_load], fan-out of\
    [dict size $scan_en_reach] pins"

set constants {}
foreach name {A B CI CON SN} {
    dict set constants $name [logic_value [get_pins [escaped "$adder/$name"]]]
}
info_line "adder pins" [join [lmap name {A B CI CON SN} { format "%s %s" $name [dict get $constants $name] }] ", "]

set cones {}
foreach name {A B CI} {
    set pin [get_pins [escaped "$adder/$name"]]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == output}] 0]
    set driver_value [expr {$driver eq "" ? "none" : [logic_value $driver]}]

    set cone [get_fanin -to $pin -flat -trace_arcs all]
    set held {}
    set reached {}
    foreach cone_pin $cone {
        set cone_name [get_full_name $cone_pin]
        if {[logic_value $cone_pin] ne "X"} {
            lappend held $cone_name
        }
        if {[dict exists $scan_en_reach $cone_name]} {
            lappend reached $cone_name
        }
    }

    set launching [get_cells -of_objects [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]]
    set enables [get_pins -quiet -of_objects $launching -filter {lib_pin_name == SE}]
    set held_enables [lmap enable $enables { expr {[logic_value $enable] ne "X" ? $enable : [continue]} }]

    dict set cones $name [list $driver_value [llength $cone] [llength $held] [llength $launching] \
        [llength $enables] [llength $held_enables] [llength $reached]]
    info_line "constants at $name" [format "pin %s, driver %s %s, %d of %d cone pins constant%s" \
        [dict get $constants $name] [expr {$driver eq "" ? "" : [get_full_name $driver]}] $driver_value \
        [llength $held] [llength $cone] [expr {[llength $held] ? " ([some $held])" : ""}]]
    info_line "scan enables at $name" [format "%d launching registers, %d of their %d SE pins constant,\
        scan_en reaches %d cone pins" [llength $launching] [llength $held_enables] [llength $enables] \
        [llength $reached]]
}

with_output_to_variable constant_report {
    report_constant $cell
}
set handle [open $report_dir/constants.rpt w]
puts $handle $constant_report
close $handle

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    format "%.2f" $value
}

# Slews are given early/late, the fan-in cone's constant pins and the
# launching registers' held SE pins as a share.
set row "%-10s %-26s %-3s %10s %10s %10s %10s %12s %12s %5s %6s %8s %8s %7s"
set handle [open $report_dir/windows.txt w]
puts $handle [format $row session adder pin early_rise late_rise early_fall late_fall slew_rise slew_fall \
    value driver cone held_se scan_en]
foreach name {A B CI} {
    lassign [dict get $windows $name] early_rise late_rise early_fall late_fall slew_early_rise slew_late_rise \
        slew_early_fall slew_late_fall
    lassign [dict get $cones $name] driver_value cone_size held_size launching enables held_enables reached
    puts $handle [format $row $session $adder $name [figure $early_rise] [figure $late_rise] \
        [figure $early_fall] [figure $late_fall] "[figure $slew_early_rise]/[figure $slew_late_rise]" \
        "[figure $slew_early_fall]/[figure $slew_late_fall]" [dict get $constants $name] $driver_value \
        "$held_size/$cone_size" "$held_enables/$enables" $reached]
}
close $handle

set handle [open $report_dir/arc.txt w]
puts $handle [format "%-10s %-28s %10s %-16s %10s %10s" session adder path_ps path_edges max_rise max_fall]
puts $handle [format "%-10s %-28s %10s %-16s %10s %10s" $session $adder [figure $path_delay] \
    [expr {$path_edges eq "" ? "-" : [string map {" " ""} $path_edges]}] \
    [figure [dict get $arc_max rise]] [figure [dict get $arc_max fall]]]
close $handle

finish_check "carry window $session"
