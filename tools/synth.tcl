# ============================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ============================================================================

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the time unit (ps), so the macros come last.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEFS) $::env(SYNTH_MACRO_LEFS)]
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's structural check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# Units that the floorplan groups into regions keep their borders, so every
# cell of one is named under its instance path.
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}
set_flatten_separator .
link_design $top
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stages

write_netlist -flat -paths $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns >> $reports/synth_wns.txt
