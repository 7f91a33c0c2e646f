# ============================================================================
# settings.tcl
# Settings of the send-order ECO of the top
# ============================================================================

# Placement: the miss table's region, and how far a new cell may be
# legalized from the centre of its pins (um)
set eco_group            control
set eco_max_displacement 40

# Repair of the changed paths (ps). The hold margin is that of the release's
# own ECO rounds.
set eco_setup_margin     20
set eco_hold_margin      14
