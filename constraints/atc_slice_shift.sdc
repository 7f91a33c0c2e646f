# ============================================================================
# atc_slice_shift.sdc
# Slice shift mode: test clock, scan enable high
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Held high in test, so every clock gate passes the clock and the reset
# comes from the port.
set_case_analysis 1 [get_ports test_mode]
# Held high, so the chains shift from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget 3000
