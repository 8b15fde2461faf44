# ============================================================================
# clock_report.tcl : insertion delay and port register skew
# ============================================================================

source scripts/check_lib.tcl

set design     $::env(CLOCK_DESIGN)
set corner     $::env(CLOCK_CORNER)
set netlist    $::env(CLOCK_NETLIST)
set spef       $::env(CLOCK_SPEF)
set mode_sdc   $::env(CLOCK_SDC)
set macro_libs $::env(CLOCK_MACRO_LIBS)
set excluded   $::env(CLOCK_EXCLUDED_PORTS)
set report_dir $::env(CLOCK_REPORT_DIR)

require_files $netlist $spef $mode_sdc {*}$macro_libs
file mkdir $report_dir
info_line "$design $corner" "$netlist with $spef"

read_corner $corner $macro_libs
read_verilog $netlist
if {![link_design $design]} {
    result 0 link "$design did not link"
    finish_check "clock report $design $corner"
}
read_spef $spef
parasitics_notes $report_dir/parasitics_$corner.log
set printed [read_mode_sdc $mode_sdc $report_dir/sdc_$corner.log]
result [expr {![llength $printed]}] "sdc" \
    [expr {[llength $printed] ? [some $printed] : "$mode_sdc read without a message"}]

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Kit flops only: the SRAMs and hardened tiles are no sinks of this tree.
proc kit_cell {pin} {
    string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]
}

proc summary {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $mean $low $high
}

# The spare flops have their clocks tied low, are the only registers
# expected unclocked, and count in no arrival.
set arrivals {}
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![kit_cell $pin]} continue
    set arrival [clock_arrival $pin]
    set spare [regexp {^spare_[0-9]+_dff_[0-9]+/CLK$} [get_full_name $pin]]
    if {$arrival eq "" || $arrival <= 0.0} {
        if {$spare} {
            incr spares
        } else {
            lappend unclocked [get_full_name $pin]
        }
    } elseif {$spare} {
        lappend unclocked "[get_full_name $pin] (a spare with a clock)"
    } else {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
}
result [expr {[dict size $arrivals] && ![llength $unclocked]}] "registers clocked" \
    [expr {[llength $unclocked] ? "[llength $unclocked] without a propagated clock: [some $unclocked]" \
        : "[dict size $arrivals] registers, each behind the tree; $spares spare flops with tied clocks left out"}]
if {![dict size $arrivals]} {
    finish_check "clock report $design $corner"
}

lassign [summary [dict values $arrivals]] count mean low high
info_line "insertion $corner" [format "mean %.1f ps, min %.1f, max %.1f over %d registers" $mean $low $high $count]

# Macro clock pins hang on the same tree, and are shown by macro for
# comparison.
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[kit_cell $pin]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
        dict lappend macro_arrivals [get_property [get_cells -of_objects $pin] ref_name] $arrival
    }
}
foreach macro [lsort [dict keys $macro_arrivals]] {
    lassign [summary [dict get $macro_arrivals $macro]] macro_count macro_mean macro_low macro_high
    info_line "$macro $corner" [format "clock pins: mean %.1f ps, min %.1f, max %.1f over %d" \
        $macro_mean $macro_low $macro_high $macro_count]
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Each memory's clock pins against the registers that launch into it, the
# pins' slew, and the worst slack on both sides: into its input pins and
# from its outputs, setup at SS and hold at the other corners.
proc memory_cells {} {
    set cells {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match fake* [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc worst_of {values} {
    set values [lsearch -all -inline -not -exact $values INF]
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::min {*}$values
}

proc pin_slack {pins side} {
    worst_of [lmap pin $pins { get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}] }]
}

set memories [memory_cells]
if {$design eq "corr_top"} {
    result [expr {[llength $memories] > 0}] "memories" "[llength $memories] memory macros"
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
    foreach cell $memories {
        set name [get_full_name $cell]
        set clock_pins {}
        set input_pins {}
        set output_pins {}
        foreach pin [get_pins -of_objects $cell] {
            set pin_name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            if {[string match *clk $pin_name]} {
                lappend clock_pins $pin
            } elseif {$direction eq "input"} {
                lappend input_pins $pin
            } elseif {$direction eq "output"} {
                lappend output_pins $pin
            }
        }
        set pin_arrivals [lmap pin $clock_pins { clock_arrival $pin }]
        set launch_arrivals {}
        foreach start [get_fanin -to $input_pins -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            set register [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $arrivals $register]} {
                lappend launch_arrivals [dict get $arrivals $register]
            }
        }
        set slews [lmap pin $clock_pins { get_property $pin slew_max }]
        if {![llength $launch_arrivals] || "" in $pin_arrivals} {
            result 0 "memory $name" "no clock arrival at its pins or its launching registers"
            continue
        }
        lassign [summary $pin_arrivals] pin_count pin_mean
        lassign [summary $launch_arrivals] launch_count launch_mean
        set into [pin_slack $input_pins $side]
        set from [pin_slack $output_pins $side]
        info_line "memory $corner" [format "%s: clock pins %.1f ps, %d launching registers %.1f, ahead by %.1f; slew %.1f ps; worst %s into %s, from %s" \
            $name $pin_mean $launch_count $launch_mean [expr {$launch_mean - $pin_mean}] \
            [tcl::mathfunc::max {*}$slews] $kind \
            [expr {$into eq "" ? "none" : [format "%.1f ps" $into]}] \
            [expr {$from eq "" ? "none" : [format "%.1f ps" $from]}]]
    }

    # Inputs of the hardened tiles, where hold repair's delay cells cost
    # setup too
    set tile_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == corr_tile"] \
        -filter "direction == input"]
    set tile_inputs [lsearch -all -inline -not -regexp [lmap pin $tile_inputs { get_full_name $pin }] {/(clk|scan_.*)$}]
    set worst [pin_slack [get_pins $tile_inputs] $side]
    info_line "tile inputs $corner" [expr {$worst eq "" ? "no timed tile input" \
        : [format "worst %s slack %.1f ps over %d pins" $kind $worst [llength $tile_inputs]]}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers whose D an input port reaches through logic, and registers whose
# output reaches an output port. Scan ports, and an asynchronous reset that
# the SDC bounds apart, are left out.
proc port_list {ports excluded} {
    lmap port $ports {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        set port
    }
}

set inputs  [port_list [all_inputs -no_clocks] $excluded]
set outputs [port_list [all_outputs] $excluded]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set register [get_full_name [get_cells -of_objects $pin]]
    dict set port_registers $register input
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] output
}

set port_arrivals {}
foreach {register arrival} $arrivals {
    if {[dict exists $port_registers $register]} {
        lappend port_arrivals $arrival
    }
}
result [expr {[llength $port_arrivals] > 0}] "port registers" \
    "[llength $port_arrivals] registers at [llength $inputs] input and [llength $outputs] output ports"
if {![llength $port_arrivals]} {
    finish_check "clock report $design $corner"
}

# The limit is the larger of 5% of the period and 30 ps, about the mean.
lassign [summary $port_arrivals] port_count port_mean port_low port_high
set offset [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
set bound [expr {max(0.05 * $period, 30.0)}]
info_line "port skew $corner" [format "mean %.1f ps, min %.1f, max %.1f, skew %.1f, at most %.1f from the mean, %s %.1f ps" \
    $port_mean $port_low $port_high [expr {$port_high - $port_low}] $offset \
    [expr {$offset <= $bound ? "within" : "over"}] $bound]

finish_check "clock report $design $corner"
