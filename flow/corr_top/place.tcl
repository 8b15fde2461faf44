# ============================================================================
# place.tcl : corr_top placement, scan stitch and repair
# ============================================================================

source flow/corr_top/setup.tcl
open_stage 2_floorplan

# Over the tiles only M7 is free, since their abstracts block M1 to M6.
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# buffer_ports passes over scan_en, which case analysis holds, so its port
# gets a buffer here, kept from the repairs, and the tree grows behind it.
set port_buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_port -net_name scan_en_tree]
set_dont_touch $port_buffer
set_dont_touch [get_nets scan_en]

# Trunk sites
# The clock trunk's cells from the port to the tiles' taps stand where the
# floorplan puts them, so their sites are blocked before the logic is
# placed. The clock stage lifts each blockage as it places the cell.
if {$clock_structure eq "trunk"} {
    source flow/lib/clock_trunk.tcl
    clock_trunk_reserve $trunk_port corr_tile $trunk_cell $trunk_step
}

global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's 20 chains take scan_in[128] to scan_in[147]. None may end on the
# reset synchronizer's first stage.
scan_stitch 20 scan_in scan_out 500 {*u_sync.meta*} 128

# Each chain's pins move beside its first and last flop, on their edges.
# A pin takes the nearest M5 track at least two tracks from every other M5
# pin of its edge, since the tile chains' pins already stand there.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set pitch  0.048
set offset 0.012

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

proc edge_tracks {y moving} {
    set tracks {}
    foreach bterm [$::block getBTerms] {
        if {$bterm eq $moving} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                if {abs(([$box yMin] + [$box yMax]) / 2.0 / $::dbu - $y) > 1} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
                lappend tracks [expr {round(($x - $::offset) / $::pitch)}]
            }
        }
    }
    return $tracks
}

proc free_track {bterm x y} {
    set taken [edge_tracks $y $bterm]
    set wanted [expr {round(($x - $::offset) / $::pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            set clear 1
            foreach other $taken {
                if {abs($other - $track) < 2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return [format %.3f [expr {$::offset + $track * $::pitch}]]
            }
        }
    }
    error "place: no free M5 track near x = $x um"
}

for {set port 128} {$port < 148} {incr port} {
    set input  [$block findBTerm "scan_in\[$port\]"]
    set output [$block findBTerm "scan_out\[$port\]"]
    set first_flop [[lindex [[$input getNet] getITerms] 0] getInst]
    set last_flop  [[[$output getNet] getFirstOutput] getInst]
    place_pin -pin_name "scan_in\[$port\]" -layer M5 \
        -location [list [free_track $input [centre_x $first_flop] 0] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$port\]" -layer M5 \
        -location [list [free_track $output [centre_x $last_flop] $die_top] $die_top] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
# The scan_en tree is held by case analysis, and gets its buffers from
# repair_design only with the options of the tool's hook.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design {*}[run_hook repair_design_options]

# ----------------------------------------------------------------------------
# Legal placement and timing repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage 3_place
estimate_parasitics -placement
report_stage 3_place
