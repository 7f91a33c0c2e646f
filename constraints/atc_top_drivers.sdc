# ============================================================================
# atc_top_drivers.sdc
# Top port drivers, left out when writing timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
# The chip drives each port from a buffer next to the block. The timing views
# are written without this file, because a driving cell on the clock ports
# would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
