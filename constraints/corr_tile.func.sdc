# ============================================================================
# corr_tile.func.sdc : tile constraints in mission mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
# The speed grade sets the mission period, CLK_PERIOD_PS (909 or 833).
set mission_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $mission_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Mission mode holds scan_en low, so every flop captures from D.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------
set west_inputs   [get_ports {rst_n fold row_smp[*] col_smp[*]}]
set south_inputs  [get_ports {scan_en scan_in[*]}]
set east_outputs  [get_ports {dump_re[*] dump_im[*]}]
set north_outputs [get_ports {scan_out[*]}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $south_inputs
set_load 4 $east_outputs
set_load 4 $north_outputs

# Port budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West inputs, launched by the top's head registers
set_input_delay {*}$outside -max 550 $west_inputs

# South scan inputs
set_input_delay {*}$outside -max 550 $south_inputs

# Earliest inputs by group
# In the 1.2 GHz grade the top's trunk clocks the tiles ahead of the heads,
# so each group's minimum delay is its earliest arrival over the sixteen
# tiles at FF, less 5 ps (specification, section 11.5). fold is tied at the
# top and keeps 0 ps.
set earliest_input [dict get {
    909 {rst_n 0  fold 0 row_smp 0  col_smp 0 scan 0}
    833 {rst_n 19 fold 0 row_smp 17 col_smp 11 scan 0}
} $::env(CLK_PERIOD_PS)]
set_input_delay {*}$outside -min [dict get $earliest_input rst_n]   [get_ports rst_n]
set_input_delay {*}$outside -min [dict get $earliest_input fold]    [get_ports fold]
set_input_delay {*}$outside -min [dict get $earliest_input row_smp] [get_ports {row_smp[*]}]
set_input_delay {*}$outside -min [dict get $earliest_input col_smp] [get_ports {col_smp[*]}]
set_input_delay {*}$outside -min [dict get $earliest_input scan]    $south_inputs

# East outputs, captured by the top's dump registers
set_output_delay {*}$outside -max 550 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# North scan outputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
