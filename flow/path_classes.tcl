source flow/common.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
foreach {corner scale} $rc_scale {
  read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}
read_constraints flow/constraints/func.sdc

# PATH CLASSES
# Each class is a pair of -from and -to lists for find_timing_paths. Data
# ports leave out clocks, resets and test controls, whose paths carry
# exceptions of their own and are listed as such.
set memories [get_cells -hierarchical -filter "is_memory"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set registers [lmap cell [all_registers -edge_triggered -cells] {
  expr {[get_property $cell is_memory] ? [continue] : $cell}
}]
set register_data [get_pins -of_objects $registers -filter "direction == input"]
set controls {core_clk fabric_clk core_rst_n por_rst_n fabric_rst_n test_mode scan_en}
set data_inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $controls || [string match scan_in* $name] ? [continue] : $port}
}]
set data_outputs [lmap port [all_outputs] {
  expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}
}]
set reset_inputs [get_ports {core_rst_n por_rst_n fabric_rst_n}]
set classes [list \
  "SRAM to register" [list -from $memories -to $register_data] \
  "register to SRAM" [list -from $registers -to $memory_inputs] \
  "register to register" [list -from $registers -to $register_data] \
  "input to register" [list -from $data_inputs -to $register_data] \
  "register to output" [list -from $registers -to $data_outputs] \
  "reset input" [list -from $reset_inputs] \
]

# SLACK BY CLASS
# Setup at the slow corner and hold at the fast corner. "Near" counts the
# endpoints within 0.1 ns of their limit. The reset inputs have no hold
# check (false path, flow/constraints/func.sdc).
proc below {values threshold} {
  set count 0
  foreach value $values {
    if {$value < $threshold} {
      incr count
    }
  }
  return $count
}

set limit 100000
set report [open $::env(FLOW_OUTPUT) w]
puts $report [format "%-22s %9s %9s %9s %6s %9s %6s" class endpoints setup_ns tns_ns near hold_ns near]
foreach {name arguments} $classes {
  set setup {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay max -group_path_count $limit -endpoint_path_count 1 -corner slow] {
    lappend setup [expr {[$path_end slack] * 1e9}]
  }
  set hold {}
  foreach path_end [find_timing_paths {*}$arguments -path_delay min -group_path_count $limit -endpoint_path_count 1 -corner fast] {
    lappend hold [expr {[$path_end slack] * 1e9}]
  }
  if {[llength $setup] == 0} {
    error "path classes: $name has no timed path"
  }
  set tns [tcl::mathop::+ 0.0 {*}[lmap slack $setup {expr {min($slack, 0.0)}}]]
  set line [format "%-22s %9d %9.3f %9.3f %6d" $name [llength $setup] [tcl::mathfunc::min {*}$setup] $tns [below $setup 0.1]]
  if {[llength $hold] > 0} {
    append line [format " %9.3f %6d" [tcl::mathfunc::min {*}$hold] [below $hold 0.1]]
  } else {
    append line [format " %9s %6s" "no check" -]
  }
  puts $report $line
}
close $report
