# ============================================================================
# handoff_load.tcl
# Top's abstract and timing view loaded as a parent would
# ============================================================================

set block_name $::env(BLOCK_NAME)
set failures   0

proc note {text} {
  puts "load: $text"
}

proc fail {text} {
  global failures
  incr failures
  puts "load: FAIL $text"
}

# ----------------------------------------------------------------------------
# Kit and block views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
note "kit        [file tail $::env(TECH_LEF)], [llength $::env(CELL_LEFS)] cell LEFs,\
[llength $::env(CELL_LIBS)] cell libraries"

set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  fail "no macro $block_name in [file tail $::env(BLOCK_LEF)]"
  exit 1
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Pins of the abstract
# ----------------------------------------------------------------------------
# Bit pins are gathered into buses, so that the parent connects them as the
# timing view declares them.
set supplies {}
set signal_pins {}
array set bus_high {}
array set direction {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name ([string tolower [$mterm getSigType]])"
    continue
  }
  lappend signal_pins $name
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {![info exists bus_high($base)] || $bit > $bus_high($base)} {
      set bus_high($base) $bit
    }
  } else {
    set base $name
    set bus_high($base) -1
  }
  set direction($base) [string tolower [$mterm getIoType]]
}
note "abstract   [file tail $::env(BLOCK_LEF)]: $block_name $width x $height um,\
[llength $signal_pins] signal pins, supplies [join $supplies {, }]"

# ----------------------------------------------------------------------------
# One-instance parent
# ----------------------------------------------------------------------------
set parent_file $::env(PARENT_NETLIST)
set out [open $parent_file w]
set ports [lsort [array names bus_high]]
puts $out "module ${block_name}_parent ([join $ports {, }]);"
foreach port $ports {
  if {$bus_high($port) >= 0} {
    puts $out "  $direction($port) \[$bus_high($port):0\] $port;"
  } else {
    puts $out "  $direction($port) $port;"
  }
}
set connections [lmap port $ports { string cat "." $port "(" $port ")" }]
puts $out "  $block_name u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $parent_file
link_design ${block_name}_parent

# The router links a cell from its LEF alone, so the timing view is checked
# for the cell and each pin of the abstract.
set instances [llength [get_cells *]]
set missing {}
if {[llength [get_lib_cells -quiet "*/$block_name"]] == 0} {
  fail "no cell $block_name in [file tail $::env(BLOCK_LIB)]"
  set missing $signal_pins
} else {
  foreach pin $signal_pins {
    if {[llength [get_lib_pins -quiet "*/$block_name/$pin"]] == 0} {
      lappend missing $pin
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] pins of the abstract are not in the timing view: [lrange $missing 0 9]"
}
note "link       ${block_name}_parent: $instances instance, [llength $ports] ports,\
[expr {[llength $signal_pins] - [llength $missing]}] of [llength $signal_pins] pins in\
[file tail $::env(BLOCK_LIB)]"

# ----------------------------------------------------------------------------
# Port paths through the view
# ----------------------------------------------------------------------------
# The parent drives and loads the block at the specification's client budget,
# so each reported slack is the view's own margin at that budget.
create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_input_delay  400 -clock core_clk [get_ports $::env(LOAD_INPUT)]
set_output_delay 400 -clock core_clk [get_ports $::env(LOAD_OUTPUT)]

foreach {label option port} [list input -from $::env(LOAD_INPUT) output -to $::env(LOAD_OUTPUT)] {
  with_output_to_variable report {
    report_checks $option [get_ports $port] -path_delay max -digits 1
  }
  puts $report
  if {[regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack verdict]} {
    note "$label $port: slack $slack ps ($verdict) at SS against core_clk"
  } else {
    fail "$label $port: no timed path through the view"
  }
}

if {$failures} {
  note "result FAIL ($failures)"
  exit 1
}
note "result PASS"
