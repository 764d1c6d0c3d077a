read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY PORT
# Bits of a bus are gathered under its name, with the span of their centres
# along the edge. The supply pins belong to the grid and are left out.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name {}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "$name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
      } else {
        error "$name at ($x, $y) lies on no edge"
      }
      dict lappend ports $base [list $edge $layer $along]
    }
  }
}

# TABLE
set order {west 0 north 1 east 2 south 3}
set rows {}
dict for {base pins} $ports {
  set edges [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $edges] != 1} {
    error "$base has pins on the edges $edges"
  }
  set positions [lmap pin $pins {lindex $pin 2}]
  set low [expr {double([tcl::mathfunc::min {*}$positions]) / $dbu}]
  set high [expr {double([tcl::mathfunc::max {*}$positions]) / $dbu}]
  lappend rows [list [dict get $order $edges] $low $edges $base [llength $pins] [join $layers ", "] $low $high]
}

set output $::env(FLOW_BUILD)/reports/port_table.rst
set handle [open $output w]
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - edge"
puts $handle "     - port"
puts $handle "     - pins"
puts $handle "     - layer"
puts $handle "     - position along the edge (um)"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank first edge base count layers low high
  if {$count == 1} {
    set span [format %.2f $low]
  } else {
    set span [format "%.2f to %.2f" $low $high]
  }
  puts $handle "   * - $edge"
  puts $handle "     - ``$base``"
  puts $handle "     - $count"
  puts $handle "     - $layers"
  puts $handle "     - $span"
}
close $handle
puts "[llength $rows] ports written to $output"
