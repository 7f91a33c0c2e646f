# ============================================================================
# atc_top.sdc
# Top constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The miss table SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# The sensor's timing figures are one set for every corner, so its views are
# derated as if they were typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */droop_sensor]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */droop_sensor]

# ----------------------------------------------------------------------------
# Port loads and design rules
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Scan, with the budgets of the mode
set_input_delay  {*}$core_outside   -max $core_scan_budget   $core_scan_in
set_input_delay  {*}$core_outside   -min 0                   $core_scan_in
set_output_delay {*}$core_outside   -max $core_scan_budget   $core_scan_out
set_output_delay {*}$core_outside   -min 0                   $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[11]}]
set_input_delay  {*}$fabric_outside -min 0                   [get_ports {scan_in[11]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_outside -min 0                   [get_ports {scan_out[11]}]

# Client ports, core_clk
set client_inputs  [get_ports {cl_req_valid* cl_req_data* cl_rsp_ready*}]
set client_outputs [get_ports {cl_req_ready* cl_rsp_valid* cl_rsp_data*}]
set_input_delay  {*}$core_outside -max 400 $client_inputs
set_input_delay  {*}$core_outside -min 0   $client_inputs
set_output_delay {*}$core_outside -max 400 $client_outputs
set_output_delay {*}$core_outside -min 0   $client_outputs

# ATS streams, core_clk
set ats_inputs  [get_ports {ats_in_valid ats_in_data* ats_in_last ats_out_ready}]
set ats_outputs [get_ports {ats_in_ready ats_out_valid ats_out_data* ats_out_last}]
set_input_delay  {*}$core_outside -max 550 $ats_inputs
set_input_delay  {*}$core_outside -min 0   $ats_inputs
set_output_delay {*}$core_outside -max 550 $ats_outputs
set_output_delay {*}$core_outside -min 0   $ats_outputs

# AHB-Lite, fabric_clk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# Sensor alarm, fabric_clk
set_output_delay {*}$fabric_outside -max 1100 [get_ports sns_alarm]
set_output_delay {*}$fabric_outside -min 0    [get_ports sns_alarm]

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins. In functional mode they reach only
# the reset synchronizers, within one core period. With test_mode high they
# also reach the logic, within the mode's reset budget.
set_max_delay $reset_budget -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Release is synchronized inside the design, so the pins have no hold check.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a register handshake level
# into an atc_sync first stage, or request or reply data held stable until the
# synchronized level is seen. Each path is bounded to one core period so that
# the data settles before the level that qualifies it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The receiving core flops take these paths only after synchronization, so
# they have no hold check.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric, for the acknowledge level and the reply data, bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The receiving fabric flops take these paths only after synchronization, so
# they have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
