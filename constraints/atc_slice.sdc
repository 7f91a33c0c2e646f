# ============================================================================
# atc_slice.sdc
# Slice constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The way SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port loads and design rules
# ----------------------------------------------------------------------------
set_load 3 [all_outputs]
set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top keeps 550 ps of each 1000 ps cycle for its flop and the wire to the
# slice pin, in both directions, and the slice closes on the remaining 450 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Scan, with the budget of the mode
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# Lookup and response
set lookup_inputs  [get_ports {req_valid req_data* rsp_credit}]
set lookup_outputs [get_ports {req_credit rsp_valid rsp_data*}]
set_input_delay  {*}$core_outside -max 550 $lookup_inputs
set_input_delay  {*}$core_outside -min 0   $lookup_inputs
set_output_delay {*}$core_outside -max 550 $lookup_outputs
set_output_delay {*}$core_outside -min 0   $lookup_outputs

# Miss
set miss_inputs  [get_ports miss_credit]
set miss_outputs [get_ports {miss_valid miss_data*}]
set_input_delay  {*}$core_outside -max 550 $miss_inputs
set_input_delay  {*}$core_outside -min 0   $miss_inputs
set_output_delay {*}$core_outside -max 550 $miss_outputs
set_output_delay {*}$core_outside -min 0   $miss_outputs

# Fill and invalidation
set fill_inputs  [get_ports {fill_valid fill_data* inv_valid inv_data*}]
set fill_outputs [get_ports {fill_credit inv_done}]
set_input_delay  {*}$core_outside -max 550 $fill_inputs
set_input_delay  {*}$core_outside -min 0   $fill_inputs
set_output_delay {*}$core_outside -max 550 $fill_outputs
set_output_delay {*}$core_outside -min 0   $fill_outputs

# Counters and configuration
set control_inputs  [get_ports {cnt_sel* cfg_enable cfg_merge}]
set control_outputs [get_ports cnt_value*]
set_input_delay  {*}$core_outside -max 550 $control_inputs
set_input_delay  {*}$core_outside -min 0   $control_inputs
set_output_delay {*}$core_outside -max 550 $control_outputs
set_output_delay {*}$core_outside -min 0   $control_outputs

# Reset, registered in the top next to each slice
set_input_delay {*}$core_outside -max 550 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports rst_n]
