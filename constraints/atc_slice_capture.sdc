# ============================================================================
# atc_slice_capture.sdc
# Slice capture mode: test clock, scan enable low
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
# Held low, so the scan flops capture D for one test clock.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget 3000
