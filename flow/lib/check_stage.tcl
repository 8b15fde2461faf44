# ============================================================================
# check_stage.tcl : constraints, macros and supplies of a saved stage
# ============================================================================

source flow/$::env(CHECK_DESIGN)/setup.tcl
set stage    $::env(CHECK_STAGE)
set sdc_file $::env(CHECK_SDC)
set mode     [lindex [split [file tail $sdc_file] .] end-1]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failed 0

proc result {ok item figure} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

# Up to five names of a list, for a figure
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# CHECK_DB reads another copy of the stage, such as the self-test's.
read_kit
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db $build_dir/$stage.odb
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# A clean SDC reads without a word, so every line printed while it is read
# counts as a fault: an object that matches nothing, a command that fails,
# or a line that cannot be parsed.
set sdc_log $build_dir/logs/check_${stage}_$mode.sdc.log
file mkdir [file dirname $sdc_log]
if {[catch {tee -quiet -file $sdc_log [list read_sdc $sdc_file]} message]} {
    result 0 "sdc $mode" "not read: $message"
} else {
    set handle [open $sdc_log]
    set printed [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    result [expr {![llength $printed]}] "sdc $mode" \
        [expr {[llength $printed] ? [some $printed] : "$sdc_file read without a message"}]
}

# Unconstrained endpoints, unclocked registers, ports without delays,
# loops and stray clocks
set setup_log $build_dir/logs/check_${stage}_$mode.setup.log
if {[info exists ::env(CHECK_DB)]} {
    set setup_log [file rootname $::env(CHECK_DB)]_$mode.setup.log
}
set clean [tee -quiet -file $setup_log {check_setup -verbose}]
set handle [open $setup_log]
set lines [split [read $handle] \n]
close $handle

# The spare flops have their clocks tied low and are the only registers
# expected unclocked. The warning that lists them counts as clean only if
# it names exactly their clock pins.
set spare_clocks {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_dff_[0-9]+$} [$inst getName]]} {
        lappend spare_clocks "[$inst getName]/CLK"
    }
}
set warnings {}
set unclocked {}
set listing 0
foreach line $lines {
    if {[string match "Warning: There are * unclocked register/latch pins." $line]} {
        set listing 1
        continue
    }
    if {$listing && [regexp {^  (\S+)$} $line -> pin]} {
        lappend unclocked $pin
        continue
    }
    set listing 0
    if {[string match "Warning:*" $line]} {
        lappend warnings $line
    }
}
set unexpected [lsort [lmap pin $unclocked { expr {$pin in $spare_clocks ? [continue] : $pin} }]]
set clocked    [lsort [lmap pin $spare_clocks { expr {$pin in $unclocked ? [continue] : $pin} }]]
result [expr {![llength $warnings] && ($clean == 1 || [llength $unclocked])}] "endpoints $mode" \
    [expr {[llength $warnings] ? [some $warnings] : "every endpoint constrained"}]
result [expr {![llength $unexpected] && ![llength $clocked]}] "unclocked $mode" \
    [expr {[llength $unexpected] ? "[llength $unexpected] registers other than the spares: [some $unexpected]" \
        : [llength $clocked] ? "[llength $clocked] spare flops clocked: [some $clocked]" \
        : "[llength $unclocked] registers, exactly the spare flops, whose clocks are tied low"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend faults "[$inst getName] unplaced"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] outside the core"
    }
    foreach other $macros {
        set edge [$other getBBox]
        if {[$box xMax] > [$edge xMin] && [$box xMin] < [$edge xMax] \
                && [$box yMax] > [$edge yMin] && [$box yMin] < [$edge yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
result [expr {![llength $faults]}] macros \
    [expr {[llength $faults] ? [some $faults] : "[llength $macros] placed inside the core, none overlapping"}]

# Cells on rows and sites, clear of each other and of the macros
if {[catch {check_placement -verbose} message]} {
    result 0 placement $message
} else {
    result 1 placement "legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {$supply_pins && ![llength $open_pins]}] "supply pins" \
    [expr {[llength $open_pins] ? "[llength $open_pins] open: [some $open_pins]" : "$supply_pins on VDD and VSS"}]

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        result 0 "grid $net" "shapes not all connected"
    } else {
        result 1 "grid $net" "all shapes connected"
    }
}

puts "stage check $design $stage $mode: $failed failed"
exit [expr {$failed > 0}]
