# ============================================================================
# flat_timing.tcl : corr_top and every tile timed as one netlist
# ============================================================================

source scripts/check_lib.tcl

set corner       $::env(FLAT_CORNER)
set mode_sdc     $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set report_dir   $::env(FLAT_REPORT_DIR)
set mode         [lindex [split [file tail $mode_sdc] .] end-1]
set tile_count   16

require_files $mode_sdc $top_netlist $top_spef $tile_netlist $tile_spef
file mkdir $report_dir
info_line "top level" "$top_netlist with $top_spef"
info_line "tile level" "$tile_netlist with $tile_spef"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# No LEF is read, so the design links from Liberty alone and the tile
# instances take the tile's own netlist.
read_corner $corner
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design corr_top]} {
    result 0 link "corr_top did not link"
    finish_check "flat timing $mode $corner"
}

set tiles [lsort [lmap cell [get_cells -filter "ref_name == corr_tile" *] { get_full_name $cell }]]
result [expr {[llength $tiles] == $tile_count}] "tile instances" \
    "[llength $tiles] of corr_tile, $tile_count wanted"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every tile instance takes the tile's own SPEF under its path.
set spef_errors {}
if {[catch {read_spef $top_spef} message]} {
    lappend spef_errors "$top_spef: $message"
}
foreach tile $tiles {
    set path [string map {[ \\[ ] \\]} $tile]
    if {[catch {read_spef -path $path $tile_spef} message]} {
        lappend spef_errors "$tile: $message"
    }
}
result [expr {![llength $spef_errors]}] "parasitics read" \
    [expr {[llength $spef_errors] ? [some $spef_errors] : "top once, tile [llength $tiles] times"}]

parasitics_notes $report_dir/parasitics.log

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics is excused only where it is a tie cell or
# drives no load, since neither can shift a timed path.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
set missing {}
set excused 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]

    # OpenSTA gives NULL for the net of an unconnected pin.
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[string match TIE* $cell] || ![llength $loads]} {
        incr excused
    } else {
        lappend missing $name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    result 0 "annotation" "report not understood"
} else {
    result [expr {![llength $missing]}] "annotation" \
        [expr {[llength $missing] ? "[llength $missing] loaded drivers without parasitics: [some $missing]" \
            : "$unannotated drivers without parasitics, all tie cells or without load"}]
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set printed [read_mode_sdc $mode_sdc $report_dir/sdc.log]
result [expr {![llength $printed]}] "sdc $mode" \
    [expr {[llength $printed] ? [some $printed] : "$mode_sdc read without a message"}]

# Read flat, the SDC's mean clock arrival takes in the tiles' registers,
# which sit behind the tiles' own trees. The top's own registers are shown
# beside it, since its port budgets were set against those.
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
    set reference [lindex $::outside [expr {$at + 1}]]
    set top_arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match g_tile* $name] || ![string match *_ASAP7_75t_* $cell]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend top_arrivals $arrival
        }
    }
    info_line "port reference" [format "%s at %.1f ps, the top's %d registers average %.1f ps" \
        [get_full_name $reference] [clock_arrival $reference] [llength $top_arrivals] \
        [expr {[tcl::mathop::+ {*}$top_arrivals] / max(1, [llength $top_arrivals])}]]
}

# ----------------------------------------------------------------------------
# Clock offset of the tiles
# ----------------------------------------------------------------------------
# S is the mean clock arrival at the tiles' input and dump registers less
# that at the heads, which launch into the tiles, and at the bank sums,
# which capture the dumps. A later S gives the head side slack and takes it
# from the dump side.
proc register_group {pattern} {
    set pins {}
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match $pattern [get_full_name $pin]]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend pins $pin
            lappend arrivals $arrival
        }
    }
    if {![llength $pins]} {
        return {}
    }
    return [list [get_cells -of_objects $pins] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc worst_between {side from to} {
    set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

set offset_groups {}
foreach {group pattern} {
    tile_inputs "g_tile*/*_q\\\[*"
    tile_dumps  "g_tile*/dump_*"
    heads       "u_head_*held*"
    banks       "g_bank*u_bank*sum*"
} {
    dict set offset_groups $group [register_group $pattern]
}
set missing [lmap group [dict keys $offset_groups] {
    expr {[dict get $offset_groups $group] eq {} ? $group : [continue]}
}]
if {[llength $missing]} {
    result 0 "tile clock offset" "no registers found for [join $missing {, }]"
} else {
    lassign [dict get $offset_groups tile_inputs] input_cells input_mean
    lassign [dict get $offset_groups tile_dumps] dump_cells dump_mean
    lassign [dict get $offset_groups heads] head_cells head_mean
    lassign [dict get $offset_groups banks] bank_cells bank_mean
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    info_line "tile offset S, head side" [format "inputs %.1f ps after the heads, worst %s %s" \
        [expr {$input_mean - $head_mean}] $check [worst_between $side $head_cells $input_cells]]
    info_line "tile offset S, dump side" [format "dumps %.1f ps after the bank sums, worst %s %s" \
        [expr {$dump_mean - $bank_mean}] $check [worst_between $side $dump_cells $bank_cells]]
}

# ----------------------------------------------------------------------------
# Tile inputs by group
# ----------------------------------------------------------------------------
# The tile's SDC takes a minimum input delay for each group of inputs from
# the mean clock arrival at the tile's registers. Read flat, each group's
# earliest data at the tiles' pins, less each tile's own mean, is shown
# beside that delay. The tile's hold repair keeps 15 ps beyond it, and the
# top's repair times the pins against the tile's views, so the hold slack
# through the pins decides, not the gap between the two.
set tile_sdc [expr {[info exists ::env(FLAT_TILE_SDC)] ? $::env(FLAT_TILE_SDC) : "constraints/corr_tile.func.sdc"}]
set assumed {}
set sdc_text ""
if {[file isfile $tile_sdc]} {
    set handle [open $tile_sdc]
    set sdc_text [read $handle]
    close $handle
}
if {![regexp {set earliest_input \[dict get \{(.*?)\} \$::env\(CLK_PERIOD_PS\)\]} $sdc_text -> table]
        || ![dict exists $table $::env(CLK_PERIOD_PS)]} {
    result 0 "tile input delays" "no minimum input delays for $::env(CLK_PERIOD_PS) ps found in $tile_sdc"
} else {
    set assumed [dict get $table $::env(CLK_PERIOD_PS)]
}

proc tile_mean {tile} {
    set arrivals {}
    foreach pin [get_pins -quiet "$tile/*/CLK"] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early ne "" && $early ne "INF" && $late ne "" && $late ne "INF"} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set tile_means {}
foreach tile $tiles {
    dict set tile_means $tile [tile_mean [string map {[ \\[ ] \\]} $tile]]
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set unmeasured {}
foreach {group sdc_key port} {
    row_smp row_smp {row_smp\[*\]}
    col_smp col_smp {col_smp\[*\]}
    rst_n   rst_n   rst_n
    fold    fold    fold
    scan_in scan    {scan_in\[*\]}
} {
    set earliest ""
    set at ""
    set group_pins {}
    foreach tile $tiles {
        set mean [dict get $tile_means $tile]
        foreach pin [get_pins -quiet "[string map {[ \\[ ] \\]} $tile]/$port"] {
            lappend group_pins $pin
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_min_$edge]
                if {$mean eq "" || $arrival eq "" || $arrival eq "INF"} continue
                if {$earliest eq "" || $arrival - $mean < $earliest} {
                    set earliest [expr {$arrival - $mean}]
                    set at [get_full_name $pin]
                }
            }
        }
    }
    if {$earliest eq ""} {
        lappend unmeasured "$group ([llength $group_pins] pins)"
        continue
    }
    set paths [find_timing_paths -path_delay $side -through $group_pins -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "none"}]
    set figure [format "earliest %.1f ps after its tile's mean clock at %s, worst %s through them %s" \
        $earliest $at [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    if {[dict exists $assumed $sdc_key]} {
        append figure "; the tile was closed for [dict get $assumed $sdc_key] ps"
    }
    info_line "tile inputs $group" $figure
}

# fold is tied at the top. In OpenSTA the tiles' pins show no arrival, so
# there the groups are left to the router's session.
if {[llength $unmeasured]} {
    info_line "tile inputs, no arrival" [join $unmeasured ", "]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
    > $report_dir/hold.rpt

foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        result 0 "$check $mode $corner" "no path found"
        continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1]
    set figure [format "worst %.1f ps, %d endpoints below 0, total %.1f ps" $slack [llength $failing] \
        [total_negative_slack -$side]]
    if {$slack < 0} {
        append figure ", from [get_full_name [get_property $worst startpoint]]" \
            " to [get_full_name [get_property $worst endpoint]]"
    }
    result [expr {$slack >= 0}] "$check $mode $corner" $figure
}

# ----------------------------------------------------------------------------
# Accumulator carry
# ----------------------------------------------------------------------------
# The tiles' input registers into their accumulators hold the tiles' longest
# paths, where timers that differ in delay calculation differ most.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set sources {}
set accumulators {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match {g_tile*/row_q\[*} $name] || [string match {g_tile*/col_q\[*} $name]} {
        lappend sources $pin
    } elseif {[string match {g_tile*.acc_re\[*} $name] || [string match {g_tile*.acc_im\[*} $name]} {
        lappend accumulators $pin
    }
}
if {![llength $sources] || ![llength $accumulators]} {
    info_line "accumulator carry" "no row_q, col_q or accumulator registers found"
} else {
    set paths [find_timing_paths -path_delay $side -from [get_cells -of_objects $sources] \
        -to [get_cells -of_objects $accumulators] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        info_line "accumulator carry" "no path found"
    } else {
        set worst [lindex $paths 0]
        info_line "accumulator carry" [format "worst %s %.1f ps, from %s to %s" $check \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

# Worst slack inside the tiles and at the top's own endpoints, to compare
# with each level's own run
foreach {check side} {setup max hold min} {
    set worst {tile "" top ""}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -sort_by_slack] {
        set level [expr {[string match g_tile* [get_full_name [get_property $end endpoint]]] ? "tile" : "top"}]
        if {[dict get $worst $level] eq ""} {
            dict set worst $level [get_property $end slack]
        }
        if {[dict get $worst tile] ne "" && [dict get $worst top] ne ""} break
    }
    set figures [lmap level {tile top} {
        expr {[dict get $worst $level] eq "" ? "none" : [format "%.1f ps" [dict get $worst $level]]}
    }]
    info_line "$check by level" "worst in the tiles [lindex $figures 0], in the top [lindex $figures 1]"
}

finish_check "flat timing $mode $corner"
