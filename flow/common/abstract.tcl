# ============================================================================
# abstract.tcl
# Abstract and timing view of a level, one corner a session
# ============================================================================

set input_db $::env(ABSTRACT_DB)
set routed [expr {$input_db eq "final.odb"}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/open.tcl

# Only one corner's libraries are loaded in a session, because a second
# corner leaks its clock-to-output delays into this view.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS)/abstract_$::env(CORNER).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) \
  $::env(RESULTS)/$::env(LEVEL)_$::env(CORNER).lib

if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(LEVEL).lef
}
