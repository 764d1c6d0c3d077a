# Decap cells in every row gap, as many sites as fit, largest first.
# filler_placement stops at the first gap that its masters cannot fill
# exactly (DPL-0002), so the cells are placed here.
proc place_decap_cells {prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set decap_masters {}
  foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    lappend decap_masters [$db findMaster $name]
  }

  set occupied {}
  set blocks {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set decap_count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set bottom [$box yMin]
    set top [$box yMax]
    set spans [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
    foreach other $blocks {
      lassign $other x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend spans [list $x0 $x1]
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]

    set cursor [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax] + 1} {
        continue
      }
      set gap [expr {(min($low, [$box xMax]) - $cursor) / $site_width}]
      foreach master $decap_masters {
        set sites [expr {[$master getWidth] / $site_width}]
        while {$gap >= $sites} {
          set inst [odb::dbInst_create $block $master $prefix$decap_count]
          $inst setOrient [$row getOrient]
          $inst setLocation $cursor $bottom
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [$master getWidth]}]
          set gap [expr {$gap - $sites}]
          incr decap_count
        }
      }
      set cursor [expr {max($cursor, $high)}]
    }
  }
  return $decap_count
}
