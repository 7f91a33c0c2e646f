# ============================================================================
# sensor_timing.tcl
# Droop sensor interface timed against its view
# ============================================================================

set reports $::env(REPORTS)
file mkdir $reports
source $::env(FLOW_DIR)/common/checks.tcl

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SENSOR_LIB)
read_verilog $::env(TOP_NETLIST)
link_design atc_top

# Cells of no library, apart from the physical ones, are listed for the
# verdict.
set unlinked [open $reports/unlinked.txt w]
foreach inst [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *] {
  set master [get_property $inst ref_name]
  if {[get_lib_cells -quiet -of_objects $inst] eq "" && $master ni $::env(PHYSICAL_CELLS)} {
    puts $unlinked "[get_full_name $inst] $master"
  }
}
close $unlinked

read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts "clock [get_name $clock] [get_property $clock period]"
}

# ----------------------------------------------------------------------------
# Sensor pins
# ----------------------------------------------------------------------------
set sensors [get_cells -filter "ref_name == droop_sensor" *]
if {[llength $sensors] != 1} {
  error "atc_top holds [llength $sensors] droop_sensor instances, not one"
}
set sensor [get_full_name $sensors]
set clock_pin [get_pins $sensor/clk]
set check $::env(CHECK)

# Each signal pin gets the arcs that the timer takes from the view and its
# worst path, into the pin or out of it.
foreach pin [get_pins $sensor/*] {
  set name [get_full_name $pin]
  if {$name eq [get_full_name $clock_pin]} {
    continue
  }
  set direction [get_property $pin direction]
  set file [string map {/ . [ _ ] _} $name]
  puts "pin $name $direction $reports/$file"

  report_dcalc -max -from $clock_pin -to $pin -digits 2 > $reports/$file.max.arcs
  report_dcalc -min -from $clock_pin -to $pin -digits 2 > $reports/$file.min.arcs
  if {$direction eq "input"} {
    report_checks -to $pin -path_delay $check -format full_clock_expanded -digits 2 \
      > $reports/$file.rpt
  } else {
    report_checks -through $pin -path_delay $check -format full_clock_expanded -digits 2 \
      > $reports/$file.rpt
  }
}
