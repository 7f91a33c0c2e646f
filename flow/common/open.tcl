# ============================================================================
# open.tcl
# Libraries, saved stage and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/common/regions.tcl
source $::env(LEVEL_DIR)/settings.tcl

# From the clock tree on, hold is repaired at the fast corner beside setup
# at the slow one.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS)/$input_db
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
