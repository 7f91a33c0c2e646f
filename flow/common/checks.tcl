# ============================================================================
# checks.tcl
# Stage guards: constraints, macros and supplies
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timer only warns when a query in the SDC finds nothing, so the object
# queries are wrapped while the file is read and an empty answer stops the run.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "SDC query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning:.*} $text line]} {
    error "constraints incomplete, see $report: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "macro check: [llength $macros] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "supply check: every supply pin on [join $nets { and }]"
}
