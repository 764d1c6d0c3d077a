source flow/common.tcl

# Wire capacitance of each signal net as placement estimates it and as the
# routed block's extraction gives it, at the slow corner, by net length.
open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
estimate_parasitics -placement
set scene [sta::find_scene slow]
set block [ord::get_db_block]

set nets {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set box [$db_net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / 1000.0}]
  lappend nets [list $net $length [$net wire_capacitance $scene max]]
}

read_spef -corner slow $::env(FLOW_SPEF)_slow.spef
set bins {0 20 50 100 200 500 1000 100000}
set estimated [dict create]
set extracted [dict create]
set counts [dict create]
foreach entry $nets {
  lassign $entry net length estimate
  set actual [$net wire_capacitance $scene max]
  foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    if {$length >= $low && $length < $high} {
      if {![dict exists $counts $low]} {
        dict set estimated $low 0.0
        dict set extracted $low 0.0
      }
      dict incr counts $low
      dict set estimated $low [expr {[dict get $estimated $low] + $estimate}]
      dict set extracted $low [expr {[dict get $extracted $low] + $actual}]
    }
  }
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report "wire capacitance at the slow corner, placement estimate against extraction"
puts $report [format "%-14s %8s %14s %14s %8s" "length (um)" nets "estimate (pF)" "extracted (pF)" ratio]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
  if {![dict exists $counts $low]} {
    continue
  }
  set estimate [expr {[dict get $estimated $low] * 1e12}]
  set actual [expr {[dict get $extracted $low] * 1e12}]
  puts $report [format "%-14s %8d %14.2f %14.2f %8.2f" "$low-$high" [dict get $counts $low] $estimate $actual \
    [expr {$estimate > 0 ? $actual / $estimate : 0}]]
}
close $report
