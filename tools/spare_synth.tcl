# ============================================================================
# spare_synth.tcl : gatesyn mapping of an ECO cone onto spare cells
# ============================================================================

lassign $argv top out_dir spares parameters
set rtl_files [lrange $argv 4 end]
set kit $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The spares are RVT cells, so the RVT SS libraries alone are read. Every
# cell is barred but the spare masters.
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set_dont_use *
unset_dont_use $spares

# A cone output that equals an input is a wire, not a buffer.
set_port_buffer -none

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$rtl_files
link_design $top
synthesize -goal area -effort max

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/$top.cells.rpt
