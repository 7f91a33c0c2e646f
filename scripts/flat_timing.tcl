# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every slice
# ============================================================================

set reports $::env(REPORTS)
file mkdir $reports
source $::env(FLOW_DIR)/common/checks.tcl

# Names that a report lists one to a line, indented
proc listed_names {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[string match " *" $line] && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  return $names
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The slice is read as a module, so its own cells are timed in every copy.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier atc_top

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

set slices [get_cells -filter "ref_name == atc_slice" *]
if {[llength $slices] == 0} {
  error "no instance of atc_slice in atc_top"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "[get_full_name $slice] is not linked to the atc_slice module"
  }
  puts "slice [get_full_name $slice]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A net that crosses a slice pin takes its wires from both files.
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# A driver without parasitics counts only when its net reaches another pin,
# since the netlists keep unloaded adder and SRAM outputs. Tie outputs are
# constant and are left out too.
set missing [open $reports/unannotated_loaded.txt w]
foreach name [listed_names $reports/annotation.txt] {
  set pin [get_pins -quiet $name]
  set own 1
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    set own 0
  }
  if {$pin eq ""} {
    puts $missing $name
    continue
  }
  if {$own && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
    puts $missing $name
  }
}
close $missing

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets follow the mean clock arrival, so the tree is marked as
# built and the SDC is read after the parasitics.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc_strict $sdc
}
set_propagated_clock [all_clocks]

# The port delays refer to the register nearest the mean clock arrival, and
# here the slice registers count in that mean.
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set pin [expr {[llength $words] > 2 ? [get_full_name [lindex $words end]] : "none"}]
  puts "reference pin [get_name $clock] $pin"
}

# The way SRAMs are typical only. The slice constraints double their derate,
# and the top's SDC does not name them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

check_setup -verbose -unconstrained_endpoints -no_clock > $reports/check_setup.txt

# The timer lists an input port that reaches no pin as its own endpoint.
# Such ports are kept apart, and every other name counts.
set unconstrained [open $reports/unconstrained.txt w]
set unused [open $reports/unused_inputs.txt w]
foreach name [listed_names $reports/check_setup.txt] {
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    puts $unused $name
  } else {
    puts $unconstrained $name
  }
}
close $unused
close $unconstrained

# ----------------------------------------------------------------------------
# Slack by group
# ----------------------------------------------------------------------------
# Each group gives its worst path and every failing endpoint, for both checks.
proc report_group {name args} {
  foreach check {max min} {
    set base $::reports/${name}_$check
    report_checks {*}$args -path_delay $check -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -digits 2 > $base.rpt
    report_checks {*}$args -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -format end -digits 2 > $base.end
  }
}

report_group all
report_worst_slack -max -digits 2 > $reports/worst.txt
report_tns -max -digits 2 >> $reports/worst.txt
report_worst_slack -min -digits 2 >> $reports/worst.txt
report_tns -min -digits 2 >> $reports/worst.txt

foreach slice $slices {
  set name [get_full_name $slice]
  set inside [get_cells $name/*]
  report_group ${name}_from -from $inside
  report_group ${name}_to -to $inside
}

set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins [get_full_name $slice]/*]
}
report_group boundary -through $boundary

report_clock_skew -digits 2 > $reports/clock_skew.txt
