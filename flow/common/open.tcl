# ============================================================================
# open.tcl
# Libraries, saved stage and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/regions.tcl
source $::env(LEVEL_DIR)/settings.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$input_db
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
