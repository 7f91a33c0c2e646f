# ============================================================================
# atc_top_capture.sdc
# Top capture mode: test clocks, scan enable low
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Held high in test, so every clock gate passes the clock, the reset ports
# reach the logic directly and the sensor outputs are replaced by zero.
set_case_analysis 1 [get_ports test_mode]
# Held low, so the scan flops capture D for one test clock.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 10 are clocked by core_clk and chain 11 by fabric_clk.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set core_scan_budget   3000
set fabric_scan_budget 3000

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
# The tester changes the reset ports only between patterns.
set reset_budget 3000
