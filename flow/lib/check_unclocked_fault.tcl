# ============================================================================
# check_unclocked_fault.tcl : a placed stage with one flop unclocked
# ============================================================================

# The first scan flop's clock moves to the tie-low net of spare cluster 0,
# and the copy is written to FAULT_DB, for the stage check's self-test.
source flow/$::env(CHECK_DESIGN)/setup.tcl
read_kit
read_db $build_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

set low [$block findNet spare_0_low]
if {$low eq "NULL"} {
    error "check_unclocked_fault: no net spare_0_low"
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $low setDoNotTouch 0
    $clock connect $low
    puts "check_unclocked_fault: [$inst getName]/CLK tied low"
    break
}
write_db $::env(FAULT_DB)
