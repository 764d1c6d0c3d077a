source flow/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(FLOW_BUILD)/reports

# CLOCK TREES
# Liberty limits every pin to a fanout of 8, clock nets too, so no leaf
# cluster takes more than 8 sinks.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load

# LEAF BUFFERS BY THEIR SINKS
# Where the tree builder put a buffer over a macro, legalization moved it to
# the nearest free row, up to 600 um from its sinks and across the macro
# (497 ps edges on one leaf of the last routed run). Each leaf buffer that
# stands more than 100 um from the middle of its registers is moved there,
# so that the long wire is its input. Moving the upper levels as well (450
# buffers at 60 um) left trunk nets of up to 0.5 pF and 1 ns of extra
# latency at global route, so they stay where the tree builder put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {100 * $dbu}]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}

set moved 0
foreach inst $leaf_buffers {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set here_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set here_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($x - $here_x) + abs($y - $here_y) > $far} {
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Moved $moved of [llength $leaf_buffers] leaf buffers to their registers"

# REGISTERS ON UPPER TREE LEVELS
# The tree builder hangs some registers directly on an upper level's net,
# whose wire runs on to the next level's buffers (686 and 311 ps edges at
# such registers). A buffer placed among the registers of each such net
# takes them over.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
      || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [string match clkbuf_* [[$iterm getInst] getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads $iterm
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sinks_$added]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  set sinks [odb::dbNet_create $block clknet_sinks_$added]
  $sinks setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $sinks
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $sinks
  incr added
}
puts "Added $added buffers among registers on upper tree levels"

# repair_clock_nets crashed after the moves (signal 11 in
# RepairDesign::repairDriver), so the moved buffers' input wires are judged
# by the clock report.
detailed_placement

# Port budgets refer to the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
estimate_parasitics -placement

# MACRO CLOCKS
# The tree builder balances the macros against the latest registers, which
# puts their clocks 0.6 ns behind the registers that capture the read data.
# Each macro's clock pins are moved onto the capture register's own branch,
# a few buffers ahead of it, so that the binding read gains that time and
# the SRAM inputs need fewer hold delay cells. A branch behind a clock gate
# is never taken.
set levels_ahead 6
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set old_nets {}
foreach inst $macros {
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
  set branch ""
  foreach path [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1] {
    set net [[sta::sta_to_db_pin [get_property $path endpoint_clock_pin]] getNet]
    set chain {}
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set chain {}
        break
      }
      lappend chain $net
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain]} {
      break
    }
  }
  if {![llength $chain]} {
    error "no ungated register captures the read data of [get_full_name $inst]"
  }
  foreach net [lrange $chain 0 $levels_ahead] {
    if {[llength [$net getITerms]] <= 7} {
      set branch $net
    }
  }
  if {$branch eq ""} {
    error "no clock branch near [get_full_name $inst] can take its clock pins"
  }
  # A buffer beside the clock pins drives them, so that the branch's wire
  # to the macro ends on a buffer input and the pins see a short net (the
  # branch alone gave them up to 719 ps edges).
  set macro [sta::sta_to_db_inst $inst]
  set index [llength $old_nets]
  lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_macro_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block clknet_macro_$index]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $local
  foreach name {A_CLK A_BIST_CLK} {
    set pin [$macro findITerm $name]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $local
  }
}

# Old macro branches that now drive nothing are removed.
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
  set upper {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] != 1 || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    lappend upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $upper]
}

estimate_parasitics -placement
report_checks -from [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] -path_delay max \
  -group_path_count [llength $macros] -endpoint_path_count 1 -unique_paths_to_endpoint -format end \
  > $reports/7_1_cts_macros.txt
report_clock_skew > $reports/7_1_cts_skew.txt

# ELECTRICAL AND SETUP REPAIR
# Rebuffering here strung twenty buffers along one ingress path and left it
# 0.9 ns short, so setup is repaired by sizing, pin swaps and cloning only.
repair_electrical
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 30 -skip_last_gasp -skip_buffering

# HOLD REPAIR
# Both corners are loaded. Scan enable is freed as well, so that the shift
# paths from each flop to the next one's scan input are repaired. Detailed
# routing moved hold by up to 0.045 ns on the last routed run, hence the
# margin of 0.06 ns.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.06
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
check_placement -verbose

# SLACK BY CORNER
estimate_parasitics -placement
write_slack_report $reports/7_1_cts_timing.txt
report_design_area

write_stage
