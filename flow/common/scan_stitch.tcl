# ============================================================================
# scan_stitch.tcl
# Scan chains by location within each clock domain
# ============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Port that drives a net, through the buffers that placement added
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A port's net, made if the port has none yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Moves a scan output port from its tie-off onto the chain's last net. The
# tie-off buffers and tie cells that drive nothing else are removed.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    set loads [expr {[llength [$old getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
}

proc may_not_end {inst} {
  global scan_no_end
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_no_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
# Flops are taken in horizontal strips, west to east and back again, and
# each domain's order is cut into its chains in equal parts.
set strip [ord::microns_to_dbu $scan_strip]
set record [open $::env(RESULTS)/scan_chains.txt w]

dict for {clock flops} $domains {
  set chains [dict get $scan_chains $clock]
  set keyed {}
  foreach inst $flops {
    lassign [location_of $inst] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 \
                  [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # A chain that ended on a synchronizer's first stage would show the
    # crossing as a scan path, so the nearest other flop takes the end.
    set last_spot [expr {[llength $members] - 1}]
    set spot $last_spot
    while {$spot > 0 && [may_not_end [lindex $members $spot]]} {
      incr spot -1
    }
    if {$spot != $last_spot} {
      set tail [lindex $members $last_spot]
      lset members $last_spot [lindex $members $spot]
      lset members $spot $tail
    }

    set chain [lindex $chains $index]
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$inst findITerm QN] getNet]
    }
    drive_port "scan_out\[$chain\]" $net
    puts $record "chain $chain $clock [llength $members] [join [lmap inst $members {$inst getName}]]"
  }
  puts "scan stitch: $clock [llength $flops] flops on chains [join $chains {, }]"
}

# ----------------------------------------------------------------------------
# Chains through hardened blocks
# ----------------------------------------------------------------------------
# A block's scan input comes from a top port, through the buffers that
# placement may have added, and its scan output goes to the top's scan
# output of the same number.
set block_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      continue
    }
    # A block's scan input that reaches no scan port would leave its chain
    # open, as the eight-buffer limit once did for the far slices.
    set port [source_port [$iterm getNet]]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
      error "scan stitch: [$inst getName]/$pin reaches no scan input port"
    }
    set output [$inst findITerm "scan_out\[$bit\]"]
    set out_net [$output getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
      $output connect $out_net
    }
    drive_port "scan_out\[$chain\]" $out_net
    puts $record "chain $chain block [$inst getName] $bit"
    incr block_chains
  }
}
close $record
puts "scan stitch: $block_chains chains through hardened blocks"
