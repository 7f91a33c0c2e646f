# ============================================================================
# regions.tcl
# New buffers join the region group of their neighbours
# ============================================================================

# A region is closed to cells outside its group, and the repair steps put
# their new buffers in no group, so a buffer on a spine net would be pushed
# out of the spine. Each ungrouped cell whose grouped neighbours all share one
# group joins it, as long as they outnumber its ungrouped neighbours; chains
# of buffers take a few passes.
proc adopt_into_groups {} {
  set block [ord::get_db_block]
  set adopted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set groups {}
      set grouped 0
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set group [$neighbour getGroup]
          if {$group eq "NULL"} {
            incr free
          } else {
            incr grouped
            dict set groups [$group getName] $group
          }
        }
      }
      if {[dict size $groups] == 1 && $grouped >= $free} {
        [lindex [dict values $groups] 0] addInst $inst
        incr changed
      }
    }
    incr adopted $changed
    if {$changed == 0} {
      break
    }
  }
  puts "region groups: $adopted cells adopted"
}
