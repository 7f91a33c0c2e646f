# ============================================================================
# regions.tcl
# New buffers join the region group of their neighbours
# ============================================================================

# A region is closed to cells outside its group, and the repair steps put
# their new buffers in no group, so a buffer on a spine net would be pushed
# out of the spine. Each ungrouped cell whose grouped neighbours all share one
# group joins it, as long as they outnumber its ungrouped neighbours; chains
# of buffers take a few passes. A cell on a net with a hardened block's pin
# joins the group whose region lies nearest that pin instead, because the
# other rule put buffers of north slice outputs bound for the miss table in
# the control region, 110 um from the pin, and their input slew reached
# 340 ps.

# Group of the region whose boundary holds a point, in database units, or NULL
proc group_at {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return "NULL"
}

# Group of the region nearest a point, if its boundary comes within limit of
# it, or NULL; database units
proc group_within {block x y limit} {
  set best "NULL"
  set best_distance [expr {$limit + 1}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $group
      }
    }
  }
  return $best
}

# Group of the region nearest a point, in database units
proc nearest_group {block x y} {
  set best "NULL"
  set best_distance 1e30
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {$dx + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $group
      }
    }
  }
  return $best
}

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
      set pin_group "NULL"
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
          if {[[$neighbour getMaster] isBlock]} {
            lassign [$other getAvgXY] found pin_x pin_y
            if {$found} {
              set pin_group [nearest_group $block $pin_x $pin_y]
            }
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
      if {$pin_group ne "NULL"} {
        $pin_group addInst $inst
        incr changed
      } elseif {[dict size $groups] == 1 && $grouped >= $free} {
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
