# ============================================================================
# atc_top_func.sdc
# Top functional mode: both clocks at speed
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Held low in functional operation, so the clock gates follow their enables,
# the reset synchronizers drive the logic and the sensor outputs pass.
set_case_analysis 0 [get_ports test_mode]
# Held low with test_mode, so no shift path is timed at speed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains are idle here. Chains 0 to 10 are clocked by core_clk and chain
# 11 by fabric_clk. Each port stays timed against its own clock, with a
# small outside delay: a scan output is only sampled in shift mode, at
# 100 MHz, and the last flop of a chain in the far slice is 300 um from the
# west edge.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set core_scan_budget   100
set fabric_scan_budget 100

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------
# With test_mode held low, the reset ports reach only the reset synchronizers.
set reset_budget 1000
