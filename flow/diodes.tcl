source flow/common.tcl
source flow/hard_diodes.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set reports $::env(FLOW_BUILD)/reports

# ANTENNA DIODES AT THE HARD PINS
# Every hard pin (flow/hard_diodes.tcl) gets a diode of its own before
# routing, so that the route joins the diode to the pin in low metal and
# every layer above is protected. Repair after routing (flow/eco.tcl) adds
# diodes for what the wires still break elsewhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diodes [add_hard_diodes hard_diode -1]
puts "diodes: [hard_diode_counts $diodes]"

# LEGALIZATION
detailed_placement
check_placement -verbose

# Distance from each diode to its pin, after legalization.
set report [open $reports/7_1_diodes.txt w]
puts $report [format "%-28s %-60s %9s" diode pin distance_um]
set worst 0.0
set total 0.0
foreach entry $diodes {
  lassign $entry diode term kind
  lassign [hard_diode_centre [$term getBBox]] x y
  lassign [hard_diode_centre [$diode getBBox]] dx dy
  set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
  if {$kind eq "port"} {
    set pin [$term getName]
  } else {
    set pin [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  puts $report [format "%-28s %-60s %9.2f" [$diode getName] $pin $distance]
}
close $report
puts [format "diodes: %d placed, distance to the pin %.2f um on average and %.2f um at most" \
  [llength $diodes] [expr {[llength $diodes] ? $total / [llength $diodes] : 0}] $worst]

write_stage
