source flow/common.tcl

open_stage $::env(FLOW_INPUT)

# SUPPLY NETS
# Every SRAM's array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps through via stacks. The core has no
# Metal5 mesh: pdngen builds no stack beside a Metal5 strap, which would leave
# those rails unconnected. The feed bars below spread the current instead.
# A rail segment carries the current of the cells between it and the middle
# of the span to the next stack of its net. Every crossing has its stack, yet
# at 100 um per net a rail under the decoder's CRC trees reached 84.6% of the
# Metal1 limit, so the straps stand 75 um apart per net. Each stack is as
# wide as its strap and closes the vertical Metal2 and Metal4 tracks under
# it, so the straps are 4 um wide: 11% of the core under stacks, against 20%
# with 10 um straps at 100 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.0 -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the Metal4 supply pins of every SRAM (VDD!, VDDARRAY!
# and VSS!). At a 16 um pitch at least two straps of each net cross the
# 38 um band that holds the VDD! pins.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 16.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# KEEP-OUT
# pdngen does not see the keep-out's obstructions. Nothing below TopMetal1
# may lie there, which holds while the rows there are cut and the core grid
# has no Metal5.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round([[odb::dbDoubleProperty_find $block floorplan_keep_out] getValue] * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $keep_out && [$box yMin] < $keep_out
          && ([$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1")} {
        error "$net_name has a shape in the keep-out at [$box xMin] [$box yMin]"
      }
    }
  }
}

# FEED BARS
# The chip feeds each rail from TopMetal2 at five points on the north edge,
# x = (2k+1) W/10, and at five on the south edge east of the keep-out,
# x = K + (2k+1) (W - K)/10. A Metal5 bar of each rail runs along each edge in
# the core margin, through the feed points, and spreads the feed over every
# TopMetal1 strap of its rail.
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]
set top_metal [$tech findLayer TopMetal1]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set bar_width [expr {12 * $dbu}]
set bar_gap [expr {2 * $dbu}]

proc feed_via {strap_width} {
  global block bar_width metal5 top_via top_metal dbu
  set name feed_via_$strap_width
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set half_x [expr {$strap_width / 2}]
  set half_y [expr {$bar_width / 2}]
  odb::dbBox_create $via $metal5 [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
  odb::dbBox_create $via $top_metal [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y

  # 0.42 um cuts at 0.84 um inside the TopMetal1 enclosure of 0.42 um
  set cut [expr {round(0.42 * $dbu)}]
  set pitch [expr {2 * $cut}]
  set columns [expr {($strap_width - 2 * $cut + $cut) / $pitch}]
  set rows [expr {($bar_width - 2 * $cut + $cut) / $pitch}]
  set x0 [expr {-($columns * $pitch - $cut) / 2}]
  set y0 [expr {-($rows * $pitch - $cut) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      odb::dbBox_create $via $top_via $x $y [expr {$x + $cut}] [expr {$y + $cut}]
    }
  }
  return $via
}

proc add_bar {net_name x1 x2 y} {
  global block bar_width metal5 top_metal
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal5 $x1 $y $x2 [expr {$y + $bar_width}] STRIPE
  set straps 0
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box yMin] <= $y && [$box yMax] >= $y + $bar_width
          && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
        set via [feed_via [$box getDX]]
        odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$y + $bar_width / 2}] STRIPE
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "no $net_name strap crosses its feed bar at y = [expr {double($y) / [$block getDbUnitsPerMicron]}]"
  }
}

# FEED LANDINGS
# TopMetal2 reaches the block only through TopVia2 onto TopMetal1, so each
# feed point gets a TopMetal1 pad of its own net over its bar, at the plan's
# x, joined to the bar by a TopVia1 array. A strap of the other net that
# would pass within spacing of a pad is cut short in the edge margin; it then
# meets its own bar at the other edge only.
set pad_size [expr {12 * $dbu}]
set pad_clearance $bar_gap
set feeds_per_edge 5
set bar_y(north,VDD) [expr {$height - $bar_gap - $bar_width}]
set bar_y(north,VSS) [expr {$height - 2 * ($bar_gap + $bar_width)}]
set bar_y(south,VSS) $bar_gap
set bar_y(south,VDD) [expr {2 * $bar_gap + $bar_width}]

proc feed_xs {edge} {
  global width keep_out feeds_per_edge
  set xs {}
  for {set k 0} {$k < $feeds_per_edge} {incr k} {
    if {$edge eq "north"} {
      lappend xs [expr {round((2 * $k + 1) * double($width) / (2 * $feeds_per_edge) / 10) * 10}]
    } else {
      lappend xs [expr {round(($keep_out + (2 * $k + 1) * double($width - $keep_out) / (2 * $feeds_per_edge)) / 10) * 10}]
    }
  }
  return $xs
}

proc trim_strap {box swire edge y_limit} {
  global top_metal
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbSBox_destroy $box
  if {$edge eq "north"} {
    odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 $y_limit STRIPE
  } else {
    odb::dbSBox_create $swire $top_metal $x1 $y_limit $x2 $y2 STRIPE
  }
}

set pads {}
foreach edge {north south} {
  foreach x [feed_xs $edge] {
    foreach net_name {VDD VSS} {
      set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      set y1 $bar_y($edge,$net_name)
      set y2 [expr {$y1 + $bar_width}]
      set x1 [expr {$x - $pad_size / 2}]
      set x2 [expr {$x + $pad_size / 2}]
      foreach swire [[$block findNet $other] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
            continue
          }
          if {[$box xMax] + $pad_clearance <= $x1 || [$box xMin] - $pad_clearance >= $x2
              || [$box yMax] + $pad_clearance <= $y1 || [$box yMin] - $pad_clearance >= $y2} {
            continue
          }
          if {$edge eq "north"} {
            trim_strap $box $swire north [expr {$y1 - $pad_clearance}]
          } else {
            trim_strap $box $swire south [expr {$y2 + $pad_clearance}]
          }
        }
      }
      lappend pads [list $net_name $x1 $y1 $x2 $y2]
    }
  }
}

add_bar VDD 0 $width $bar_y(north,VDD)
add_bar VSS 0 $width $bar_y(north,VSS)
add_bar VSS $keep_out $width $bar_y(south,VSS)
add_bar VDD $keep_out $width $bar_y(south,VDD)

# A pad that overlaps a strap of its own net takes its cuts only beside the
# strap, whose own array already joins the bar there.
foreach pad $pads {
  lassign $pad net_name x1 y1 x2 y2
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal $x1 $y1 $x2 $y2 STRIPE
  set free [list [list $x1 $x2]]
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal || [$box yMin] > $y1 || [$box yMax] < $y2
          || ([$box xMin] == $x1 && [$box xMax] == $x2)} {
        continue
      }
      set gap [expr {round(0.84 * $dbu)}]
      set next {}
      foreach span $free {
        lassign $span a b
        if {[$box xMax] + $gap <= $a || [$box xMin] - $gap >= $b} {
          lappend next $span
          continue
        }
        if {[$box xMin] - $gap > $a} {
          lappend next [list $a [expr {[$box xMin] - $gap}]]
        }
        if {[$box xMax] + $gap < $b} {
          lappend next [list [expr {[$box xMax] + $gap}] $b]
        }
      }
      set free $next
    }
  }
  foreach span $free {
    lassign $span a b
    set span_width [expr {(($b - $a) / 10) * 10}]
    if {$span_width >= 2 * $dbu} {
      odb::dbSBox_create $swire [feed_via $span_width] [expr {($a + $b) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    }
  }
}

# SUPPLY CHECK
# Every cell and macro supply pin is on its net, and each net is one grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage
