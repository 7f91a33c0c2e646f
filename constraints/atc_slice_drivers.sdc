# ============================================================================
# atc_slice_drivers.sdc
# Slice port drivers, left out when writing timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
# The top drives every slice pin from a flop next to the slice. The timing
# views are written without this file, because a driving cell on the clock
# port would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
