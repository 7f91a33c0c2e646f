# ============================================================================
# atc_slice_func.sdc
# Slice functional mode: clock at speed
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Held low in functional operation, so the clock gates follow their enables
# and the scan flops capture D.
set_case_analysis 0 [get_ports test_mode]
# Held low with test_mode, so no shift path is timed at speed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains are idle here, and the ports get the interface budget so that
# every pin stays timed against core_clk.
set scan_budget 550
