source flow/common.tcl

open_stage $::env(FLOW_INPUT)

# SUPPLIES
global_connect

# NAMES
# A Verilog identifier cannot begin with a digit, and the ECO rounds of
# release 1.1 named their buffers and nets after the round (8_2_eco_...),
# which the netlist read-back refused (STA-0171). Such cells and nets get
# the prefix eco_.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regexp {^[0-9]} [$object getName]]} {
    $object rename eco_[$object getName]
    incr renamed
  }
}
puts "Cells and nets renamed to begin with a letter: $renamed"

# GRID VIAS BESIDE A FEED PAD
# Where pdngen cut a strap short beside a feed pad of the other net, the
# strap's lowest TopVia1 keeps its TopMetal1 enclosure 1.61 um from the pad,
# under the 1.64 um TopMetal1 spacing (TM1.b at (1075.45, 28.80) and
# (2501.20, 28.80) um in release 1.1). Such a via goes; the strap keeps its
# other vias to the Metal5 below it every 7.56 um.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set tm1_space [expr {int(1.64 * [$block getDbUnitsPerMicron])}]
set removed_vias 0
foreach {net_name other_name} {VDD VSS VSS VDD} {
  set other_metal {}
  foreach swire [[$block findNet $other_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend other_metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      foreach other $other_metal {
        lassign $other x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        if {hypot($dx, $dy) < $tm1_space && ($dx > 0 || $dy > 0)} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "Grid vias removed beside the other net's feed pads: $removed_vias"

# FILLER CELLS
# The ECO rounds place decap cells and then filler cells in one session,
# after a legalization, and the placer's grid from that legalization does
# not hold the new decap cells: in release 1.1 fill cells overlapped decap
# cells 113,508 times, which failed the placement check, the decap check's
# row count and LVS (VDD to VSS inside a fill cell over a decap cell). The
# fill cells carry no signal pins and no wire ends on them, so they are
# removed here and placed again in this session, whose placer grid is built
# with the decap cells in it. The decap cells stay where they were routed.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
puts "Fill cells removed and placed again: $removed removed"
check_placement -verbose

# SUPPLY PINS
# The grid's pins on TopMetal1 follow the straps as pdngen drew them, and by
# placement they span the whole height again, also where a strap was cut
# short beside a feed pad of the other net (one VDD to VSS short at
# (1075.455, 22.000) um in the closure run). Each pin shape is clipped to the
# straps and pads of its own net.
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set clipped 0
foreach net_name {VDD VSS} {
  set metal {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set changed 0
      foreach pin [$bpin getBoxes] {
        set shape [list [$pin getTechLayer] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {[$pin getTechLayer] ne $top_metal} {
          lappend shapes $shape
          continue
        }
        set low [$pin yMax]
        set high [$pin yMin]
        foreach box $metal {
          lassign $box x1 y1 x2 y2
          if {$x1 <= [$pin xMin] && $x2 >= [$pin xMax] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
            set low [expr {min($low, max($y1, [$pin yMin]))}]
            set high [expr {max($high, min($y2, [$pin yMax]))}]
          }
        }
        if {$low == [$pin yMin] && $high == [$pin yMax]} {
          lappend shapes $shape
          continue
        }
        set changed 1
        incr clipped
        if {$high > $low} {
          lappend shapes [list $top_metal [$pin xMin] $low [$pin xMax] $high]
        }
      }
      if {!$changed} {
        continue
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
    }
  }
}
puts "Supply pin shapes clipped to their own net's metal: $clipped"

# FINAL VIEWS
# The GDS is streamed from the DEF, with fill added to the GDS alone.
write_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
