source flow/common.tcl

# One corner per session, as at sign-off.
set corner $::env(CLOCK_CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_corner macro_corner
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  read_liberty $sram_dir/lib/${master}_$macro_corner.lib
}
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# TREES
# A tree is named by the first cell above the sink that is not a buffer or
# inverter of the tree: a clock gate, or the clock port itself.
proc tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
      return [$driver getInst]
    }
    set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$input getNet]
  }
  return "loop"
}

set trees {}
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max_rise] [get_full_name $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set root [tree_of $iterm]
  if {$root ni {undriven loop} && [string match "*Inst*" $root]} {
    set root [$root getName]
  }
  dict lappend trees $root [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    dict lappend trees "[tree_of $iterm] (macros)" [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  }
}

set report [open $::env(FLOW_OUTPUT) w]
puts $report "corner $corner, arrivals at the clock pins in ns, slew in ps"
puts $report [format "%-60s %6s %8s %8s %8s %8s" tree sinks latest earliest skew slew]
foreach root [lsort [dict keys $trees]] {
  set late [lmap sink [dict get $trees $root] {lindex $sink 0}]
  set early [lmap sink [dict get $trees $root] {lindex $sink 1}]
  set slew [lmap sink [dict get $trees $root] {lindex $sink 2}]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  puts $report [format "%-60s %6d %8.3f %8.3f %8.3f %8.0f" [string range $root 0 59] [llength $late] \
    $latest $earliest [expr {$latest - $earliest}] [expr {1000 * [tcl::mathfunc::max {*}$slew]}]]
}

# WORST CLOCK PINS
puts $report "\nslowest clock edges at register clock pins (ps), with the driver of the leaf net"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  lassign $entry slew name
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set driver [[$iterm getNet] getFirstOutput]
  set box [[$iterm getInst] getBBox]
  set from [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
  puts $report [format "%8.0f %s at (%.1f, %.1f) from %s" [expr {1000 * $slew}] $name \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $from]
}
close $report
