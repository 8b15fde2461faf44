# ============================================================================
# corr_top.shift.sdc : top constraints in scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# The speed grade sets the mission period, CLK_PERIOD_PS (909 or 833),
# which bounds the reset input below.
set mission_period $::env(CLK_PERIOD_PS)
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode holds scan_en high, so every flop captures from SI.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAMs have typical views only, so their arcs take 10% either way.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------
set sample_inputs     [get_ports {smp_data[*] smp_strobe smp_side[*] smp_side_valid}]
set scan_inputs       [get_ports {scan_in[*]}]
set reset_input       [get_ports rst_n]
set threshold_outputs [get_ports {thr_valid thr_index[*] thr_hi[*] thr_lo[*]}]
set count_outputs     [get_ports {cnt_valid cnt_kind[*] cnt_data[*]}]
set scan_outputs      [get_ports {scan_out[*]}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $sample_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_input
set_load 4 $threshold_outputs
set_load 4 $count_outputs
set_load 4 $scan_outputs

# Port budgets from the mean clock arrival, 3 ns on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3000 $sample_inputs
set_input_delay  {*}$outside -min 0    $sample_inputs
set_input_delay  {*}$outside -max 3000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 3000 $threshold_outputs
set_output_delay {*}$outside -min 0    $threshold_outputs
set_output_delay {*}$outside -max 3000 $count_outputs
set_output_delay {*}$outside -min 0    $count_outputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Reset
# rst_n is asynchronous and goes straight into the two-flop synchronizer,
# so only its wire to the first stage is bounded, to one mission period,
# and its hold is not checked.
set_max_delay $mission_period -ignore_clock_latency -from $reset_input
set_false_path -hold -from $reset_input
