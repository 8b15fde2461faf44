# ============================================================================
# place.tcl : corr_tile placement, scan stitch and repair
# ============================================================================

source flow/corr_tile/setup.tcl
open_stage 2_floorplan
set_routing_layers -signal M2-M6 -clock M2-M6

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
scan_stitch 8 scan_in scan_out 500

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every cell of the tile lies within 25 um of a cluster of each kind.
insert_spares 25 0
detailed_placement
fix_spares

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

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
