# ============================================================================
# leakage.tcl : leakage power of one level at one corner
# ============================================================================

source scripts/check_lib.tcl

set design     $::env(LEAK_DESIGN)
set netlist    $::env(LEAK_NETLIST)
set spef       $::env(LEAK_SPEF)
set mode_sdc   $::env(LEAK_SDC)
set macro_libs $::env(LEAK_MACRO_LIBS)
set report_dir $::env(LEAK_REPORT_DIR)
set corner     [expr {[info exists ::env(LEAK_CORNER)] ? $::env(LEAK_CORNER) : "TT"}]

require_files $netlist $spef $mode_sdc {*}$macro_libs
file mkdir $report_dir
info_line "$design $corner" "$netlist with $spef"

read_corner $corner $macro_libs
read_verilog $netlist
if {![link_design $design]} {
    result 0 link "$design did not link"
    finish_check "leakage $design"
}
read_spef $spef
parasitics_notes $report_dir/parasitics.log
set printed [read_mode_sdc $mode_sdc $report_dir/sdc.log]
result [expr {![llength $printed]}] "sdc" \
    [expr {[llength $printed] ? [some $printed] : "$mode_sdc read without a message"}]

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# Leakage is the third column. The SRAMs and tile views make up the Macro
# group, so the level's own cells are the total less that group.
report_power -digits 4 > $report_dir/power_$corner.rpt
set handle [open $report_dir/power_$corner.rpt]
set text [read $handle]
close $handle

set number {([-+0-9.eE]+)}
if {![regexp -line "^Total\\s+$number\\s+$number\\s+$number" $text -> internal switching total_leakage]
        || ![regexp -line "^Macro\\s+$number\\s+$number\\s+$number" $text -> internal switching macro_leakage]} {
    result 0 "leakage $corner" "power report not understood, see $report_dir/power_$corner.rpt"
    finish_check "leakage $design"
}
set own_leakage [expr {$total_leakage - $macro_leakage}]
result 1 "leakage $corner" [format "%.1f uW in the level's own cells, %.1f uW in macros" \
    [expr {$own_leakage * 1e6}] [expr {$macro_leakage * 1e6}]]
puts [format "leakage_w %s %.6e %.6e" $design $own_leakage $macro_leakage]

# Leakage of the level's own cells by threshold voltage, summed over each
# flavour's instances
foreach {flavour suffix} {SLVT SL LVT L RVT R} {
    set cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$suffix"]
    set sum 0.0
    set found 0
    if {[llength $cells]} {
        set file $report_dir/power_$flavour.json
        report_power -instances $cells -format json -digits 6 > $file
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {- value} [regexp -all -inline {"leakage": ([-+0-9.eE]+)} $text] {
            set sum [expr {$sum + $value}]
            incr found
        }
    }
    if {$found != [llength $cells]} {
        result 0 "leakage $flavour" "$found of [llength $cells] cells in the power report"
        finish_check "leakage $design"
    }
    puts [format "leakage_flavour %s %s %d %.6e" $design $flavour [llength $cells] $sum]
}

# The spare and revision cells count in the figures above, and their share
# is given apart.
set cells [get_cells -quiet {spare_* revision_*}]
set sum 0.0
if {[llength $cells]} {
    set file $report_dir/power_spares.json
    report_power -instances $cells -format json -digits 6 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {- value} [regexp -all -inline {"leakage": ([-+0-9.eE]+)} $text] {
        set sum [expr {$sum + $value}]
    }
}
info_line "leakage of spares" [format "%d spare and revision cells, %.3f uW" [llength $cells] [expr {$sum * 1e6}]]
puts [format "leakage_spares %s %s %d %.6e" $design $corner [llength $cells] $sum]

finish_check "leakage $design"
