# ============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ============================================================================

set input_db 3_pdn.odb
source $::env(FLOW_DIR)/common/open.tcl

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx1..3 and SDFHx1..3 share CLK, D and QN. Until the chains are stitched
# by location, each scan input reads its own flop's output.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm $scan_enable_port] getNet]
set swapped  0
set kept     0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
check_supplies $supply_nets
puts "scan swap: $swapped flops replaced, $kept kept"

write_db $::env(RESULTS)/3_scan.odb
