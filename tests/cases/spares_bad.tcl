# SPARE GROUPS REMOVED
# Spare groups go, with their tie cells and nets.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}

# The logic cell nearest the core's centre loses every group within twice
# the check's reach of 150 um, so that it lies beyond the reach. Removing
# only the nearest group left the worst cell at 131.4 um on the routed
# block, and the check passed.
set anchor {}
set best inf
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $middle_x, ([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
  if {$distance < $best} {
    set best $distance
    set anchor $inst
  }
}
set box [$anchor getBBox]
set anchor_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
set anchor_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
set radius [expr {300.0 * [$block getDbUnitsPerMicron]}]

set removed {}
dict for {group insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
  }
  if {hypot($x - $anchor_x, $y - $anchor_y) < $radius} {
    lappend removed $group
  }
}
if {[llength $removed] == 0} {
  error "no spare group lies within 300 um of [$anchor getName]"
}

puts "Removing spare groups $removed, within 300 um of [$anchor getName]"
foreach group $removed {
  foreach inst [dict get $members $group] {
    $inst setDoNotTouch 0
  }
  foreach inst [dict get $members $group] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
    }
  }
  foreach inst [dict get $members $group] {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(FLOW_OUTPUT)
