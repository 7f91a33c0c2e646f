# ============================================================================
# abstract.tcl
# Slice LEF and timing view for the top
# ============================================================================

set input_db 4_place.odb
source $::env(FLOW_DIR)/common/open.tcl

# Only one corner's libraries are loaded in a session, because a second
# corner leaks its clock-to-output delays into this view.
estimate_parasitics -placement
write_timing_model -library_name atc_slice_$::env(CORNER) \
  $::env(RESULTS)/atc_slice_$::env(CORNER).lib

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/atc_slice.lef
}
