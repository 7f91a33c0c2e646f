# ============================================================================
# hooks.tcl
# laypnr commands beyond OpenROAD's, for the layout scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# laypnr bounds skew and sink slew itself and is kept from copying gates or
# building the tree of inverters.
proc build_clock_tree {buffers root max_skew sink_slew {ndr ""}} {
  set rule {}
  if {$ndr ne ""} {
    set rule [list -apply_ndr $ndr]
  }
  clock_tree_synthesis -buf_list $buffers -root_buf $root \
    -max_skew $max_skew -max_sink_slew $sink_slew -no_gate_clones -no_inverters {*}$rule
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# -case_ports lets repair_design buffer the nets of ports under case
# analysis, which it otherwise leaves with all their loads.
proc repair_with_test_controls {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}
