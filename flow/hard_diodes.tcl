# ANTENNA DIODES AT THE HARD PINS
# The antenna ratio of a net that joins an SRAM input counts the macro's own
# wire and gate, which check_antennas does not see: the SRAM LEFs give each
# input pin up to 41% of the limit in metal of its own. The ratio of a net
# that joins an input port counts the wire that the chip brings to the port,
# which no check of the block sees. These hard pins get antenna diodes:
# - each SRAM input pin with a net, and each standard-cell input on such a
#   net;
# - each standard-cell input that an SRAM output drives: the SRAM LEFs put
#   the driver's diffusion on Metal2, the pin's layer, so a gate whose route
#   reaches the pin only through a higher metal has its lower pieces
#   unprotected, with the macro's own Metal2 in the ratio from that layer;
# - each input port (clocks included), and each standard-cell input on the
#   port's net, which is the input buffer or the root of a tree.
# A diode beside each gate keeps it protected wherever the router joins the
# pieces of the net. flow/diodes.tcl gives each hard pin a diode of its own
# before routing. The stages that add buffers afterwards (global route, the
# ECO rounds, the later capture) give one to each hard pin that a new buffer
# has left with no diode on its net within reach.
# scripts/check_hard_diodes.py judges the result.

set hard_diode_master sg13g2_antennanp
# The floorplan's halo round each macro, where no row lies, in um.
set hard_diode_halo 20.0

proc hard_diode_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Standard-cell inputs on a net, diodes left out.
proc hard_cell_inputs {net} {
  global hard_diode_master
  return [lmap iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && ![$cell isBlock] && [$cell getName] ne $hard_diode_master ? $iterm : [continue]}
  }]
}

# The hard pins, each as {terminal kind net}, kind one of sram, sramload,
# sramout, port and load.
proc hard_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set sram_nets {}
  set driven_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        lappend pins [list $iterm sram $net]
        dict set sram_nets [$net getName] $net
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        dict set driven_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $sram_nets] {
    foreach iterm [hard_cell_inputs $net] {
      lappend pins [list $iterm sramload $net]
    }
  }
  foreach net [dict values $driven_nets] {
    foreach iterm [hard_cell_inputs $net] {
      lappend pins [list $iterm sramout $net]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    lappend pins [list $bterm port $net]
    foreach iterm [hard_cell_inputs $net] {
      lappend pins [list $iterm load $net]
    }
  }
  return $pins
}

# Distance in dbu, along x plus along y, from (x, y) to the nearest diode on
# net; -1 when the net has none.
proc hard_diode_distance {net x y} {
  global hard_diode_master
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $hard_diode_master} {
      continue
    }
    lassign [hard_diode_centre [$inst getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Where a pin's diode goes: for an SRAM pin, past the halo on the side of
# the macro that the pin is nearest to; otherwise at the pin.
proc hard_diode_point {term kind} {
  global hard_diode_halo hard_diode_master
  lassign [hard_diode_centre [$term getBBox]] x y
  if {$kind ne "sram"} {
    return [list $x $y]
  }
  set block [ord::get_db_block]
  set box [[$term getInst] getBBox]
  set height [[[ord::get_db] findMaster $hard_diode_master] getHeight]
  set out [expr {round($hard_diode_halo * [$block getDbUnitsPerMicron]) + $height}]
  set gaps [list \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east]
  switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
    south {set y [expr {[$box yMin] - $out}]}
    north {set y [expr {[$box yMax] + $out}]}
    west {set x [expr {[$box xMin] - $out}]}
    east {set x [expr {[$box xMax] + $out}]}
  }
  return [list $x $y]
}

# Adds the diodes, unplaced in the sense that legalization must follow:
# each is put at its point within the core and left PLACED. With reach below
# zero every hard pin gets one; otherwise only a pin with no diode on its
# net within reach um. Returns a list of {diode terminal kind}.
proc add_hard_diodes {prefix reach} {
  global hard_diode_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $hard_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set added {}
  foreach entry [hard_pins] {
    lassign $entry term kind net
    if {$reach >= 0} {
      lassign [hard_diode_centre [$term getBBox]] x y
      set distance [hard_diode_distance $net $x $y]
      if {$distance >= 0 && $distance <= $reach * $dbu} {
        continue
      }
    }
    lassign [hard_diode_point $term $kind] x y
    set name ${prefix}_${kind}_[llength $added]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} {
      error "diodes: cannot create $name"
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added [list $diode $term $kind]
  }
  return $added
}

proc hard_diode_counts {added} {
  set counts {sram 0 sramload 0 sramout 0 port 0 load 0}
  foreach entry $added {
    dict incr counts [lindex $entry 2]
  }
  return [format "%d at SRAM inputs, %d at the cells on their nets, %d at the cells that SRAM outputs drive, %d at input ports, %d at the cells on the ports' nets" \
    {*}[dict values $counts]]
}
