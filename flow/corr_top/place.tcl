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
global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's 20 chains take scan_in[128] to scan_in[147]. None may end on the
# reset synchronizer's first stage.
scan_stitch 20 scan_in scan_out 500 {*u_sync.meta*} 128

# ----------------------------------------------------------------------------
# Revision cells and spare cells
# ----------------------------------------------------------------------------
# The 32 revision cells stand beside the configuration decoder and the reply
# queue, and so do four clusters sized for the revision register's patch.
# Synthesized onto spare kinds, the patch takes 32 OAI22, 5 NAND2, 3 NOR2
# and up to 26 inverters (eco/revision/patch_count.txt), and these clusters
# alone hold twice that.
set patch_units {u_control.u_config. u_control.u_replies.}
lassign [unit_centre $patch_units] unit_x unit_y
insert_revision_cells 32 $unit_x $unit_y

set patch_mix {
    inv   INVx2_ASAP7_75t_R    14
    nand2 NAND2x1_ASAP7_75t_R  3
    nor2  NOR2x1_ASAP7_75t_R   2
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  16
    xor2  XOR2x1_ASAP7_75t_R   1
    buf   BUFx4_ASAP7_75t_R    1
    dff   DFFHQNx1_ASAP7_75t_R 2
}
set patch_clusters {}
foreach {dx dy} {-12 -12 12 -12 -12 12 12 12} {
    lappend patch_clusters [list [expr {$unit_x + $dx}] [expr {$unit_y + $dy}] $patch_mix]
}
insert_spares 40 2.0 $patch_clusters
detailed_placement
fix_spares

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
