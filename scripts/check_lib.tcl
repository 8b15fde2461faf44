# ============================================================================
# check_lib.tcl : shared procedures of the sign-off check scripts
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failed 0

proc result {ok item figure} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
}

proc info_line {item figure} {
    puts [format "INFO  %-28s %s" $item $figure]
}

# Ends the session with a status of 1 if any item failed
proc finish_check {name} {
    global failed
    puts "$name: $failed failed"
    exit [expr {$failed > 0}]
}

# Every named file must exist before a tool reads it, so that a missing
# report shows as a failed item and not as a tool error further on.
proc require_files {args} {
    set missing {}
    foreach path $args {
        if {![file isfile $path]} {
            lappend missing $path
        }
    }
    if {[llength $missing]} {
        result 0 inputs "missing: [join $missing {, }]"
        finish_check inputs
    }
}

# ----------------------------------------------------------------------------
# Output to a file
# ----------------------------------------------------------------------------
# OpenSTA has no tee, so the same scripts run in it with this one, which
# takes -quiet, -file and -append as OpenROAD's does.
if {![llength [info commands tee]]} {
    proc tee {args} {
        set quiet [expr {"-quiet" in $args}]
        set append [expr {"-append" in $args}]
        set at [lsearch -exact $args -file]
        if {$at < 0 || $at + 2 >= [llength $args]} {
            error "tee: -file FILE COMMAND wanted, not $args"
        }
        set path [lindex $args $at+1]

        sta::redirect_string_begin
        catch {uplevel 1 [lindex $args end]} outcome options
        set text [sta::redirect_string_end]

        set handle [open $path [expr {$append ? "a" : "w"}]]
        puts -nonewline $handle $text
        close $handle
        if {!$quiet} {
            puts -nonewline $text
        }
        return -options $options $outcome
    }
}

# ----------------------------------------------------------------------------
# Kit and macro views of one corner
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, which stands for every corner.
proc read_corner {corner {macro_libs {}}} {
    global kit
    set prefix $kit/lib/NLDM/asap7sc7p5t
    foreach vt {R L SL} {
        read_liberty ${prefix}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty ${prefix}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty ${prefix}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty ${prefix}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty ${prefix}_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $kit/lib/NLDM/fakeram7_128x64.lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read after the parasitics, because its port delays count from
# the mean clock arrival at the registers. Any line printed while it is read
# is returned, since a clean SDC reads without a word.
proc read_mode_sdc {sdc log} {
    set ::clock_tree_built 1
    if {[catch {tee -quiet -file $log [list read_sdc $sdc]} message]} {
        return [list "not read: $message"]
    }
    set handle [open $log]
    set printed [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    return $printed
}

# The timer tells of odd SPEF nets at its first delay calculation. One
# untimed search before the SDC keeps those notes apart from its messages.
# OpenROAD starts a warning with [WARNING and OpenSTA with Warning.
proc parasitics_notes {log} {
    tee -quiet -file $log {report_checks -unconstrained -group_path_count 1}
    set handle [open $log]
    set notes [lsearch -all -inline -regexp [split [read $handle] \n] {^(\[WARNING|Warning)}]
    close $handle
    foreach note $notes {
        info_line "parasitics note" $note
    }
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
# Clock arrival
# ----------------------------------------------------------------------------
# Rising-edge arrival at a register clock pin in ps, midway between early
# and late, or an empty string where no clock reaches the pin
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
