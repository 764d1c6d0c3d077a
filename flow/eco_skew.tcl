source flow/common.tcl
source flow/decap_cells.tcl
source flow/hard_diodes.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]

foreach {corner scale} $rc_scale {
  read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}

# The snapshot, legalization and changed-net procs of the ECO rounds are
# read from flow/eco.tcl without running its round.
set handle [open flow/eco.tcl]
set command ""
foreach line [split [read $handle] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $handle
source flow/eco_trees.tcl

# Registers on port paths: those that the data inputs reach and those that
# reach an output. Clocks, resets and test controls are no port paths.
set controls {core_clk fabric_clk core_rst_n por_rst_n fabric_rst_n test_mode scan_en}
set data_inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] in $controls || [string match scan_in* [get_full_name $port]] ? [continue] : $port}
}]
set port_registers {}
foreach path_end [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -path_delay max -to [get_ports -filter "direction == output"] -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {![get_property $start is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

# FANOUT TREES
# A register on a port path keeps its clock (see below), so a chain of
# buffers on a failing path into one is taken out instead: a net at whose
# driver a run of five buffers or more starts on such a path gets a fanout
# tree in place of its buffers (flow/eco_trees.tcl). On the third round's
# database of release 1.5 the AXI read buffer's first-entry select lost
# 1.41 ns in its chain of ten. On placement estimates of both, the path
# read +0.10 ns through a tree and -0.36 ns through the chain. Other nets
# keep the buffers that the repair sized to their loads' slack: trees on
# the decoder's queue select and on the read buffer's second select read
# 0.7 and 0.11 ns worse than their chains.
set tree_run 5
# The constraints are read again after the port-path queries above. After
# them, the input hold of m_axi_rdata[47] into r_data[0][47] read +0.079 ns
# in this session where a fresh read gave -0.061 ns, the sign-off's figure,
# and read again it gave -0.061 ns once more. The same is done before the
# hold repair.
read_constraints flow/constraints/func.sdc
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]
remove_fillers
global_route -start_incremental
# One tree at a time, from the worst failing path into a port register,
# until none fails or its chain is gone: the new nets are timed without
# wires, so a second tree on the same paths would be judged too kindly.
set trees 0
set rebuilt {}
while {$trees < 4} {
  # A later find_timing_paths frees the path ends of an earlier one, so each
  # query takes what it needs before the next.
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]} {
      set worst $endpoint
      break
    }
  }
  if {$worst eq ""} {
    break
  }
  set roots [lmap name [chain_roots [list $worst] $tree_run] {expr {$name in $rebuilt ? [continue] : $name}}]
  if {[llength $roots] == 0} {
    break
  }
  set name [lindex $roots 0]
  lassign [rebuild_fanout_tree [$block findNet $name] eco_tree_$trees 8] removed added loads
  puts "ECO: fanout tree of $name for $worst: $removed buffers removed, $added added for $loads loads"
  lappend rebuilt $name
  incr trees
}
puts "ECO: $trees fanout trees built again"

# LATER CAPTURE
# A register that still misses setup, and whose own paths have slack to
# spare, takes its clock later through buffers of its own on its clock
# pin. The rounds of release 1.5 left the decoder's ip_operand_q bits up to
# -0.49 ns on an issue-time path from the IR unit through the IP-ID interval
# (about 8 ns of cells), while the paths that those registers launch kept
# 1.8 ns or more.
# Registers on port paths keep their clock: the port budgets count from the
# mean arrival, and the sign-off holds these registers within 0.5 ns of it
# (a block with macros). Release 1.5 clocked the AXI read buffer's first
# entry 0.976 ns after the mean this way, which broke that limit and the
# hold of m_axi_rdata into it.
# Each buffer is a buf_1 driving one clock pin, so the edge at the register
# stays short. The buffers stop at 0.15 ns of setup, so that the hold repair
# below has room on paths that share the late input, and while the
# register's own paths keep 0.45 ns.
set skew_margin 0.15
set skew_reserve 0.3
set skew_buffers 12
set master [[ord::get_db] findMaster sg13g2_buf_1]
proc worst_path {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
  return [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9 / 1.05}]]
}
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
  lappend endpoints [get_full_name [get_property $path_end endpoint]]
}
set registers {}
foreach endpoint $endpoints {
  set pin [db_iterm $endpoint]
  if {$pin eq "NULL"} {
    continue
  }
  set inst [$pin getInst]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]} {
    lassign [worst_path $endpoint] slack latency
    puts [format "ECO: %s (port path) %.3f ns of setup, keeps its clock" $endpoint $slack]
    continue
  }
  dict set registers [$inst getName] [list $inst $endpoint]
}
set added 0
dict for {name entry} $registers {
  lassign $entry inst endpoint
  set outputs [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == output"]
  for {set count 0} {$count < $skew_buffers} {incr count} {
    lassign [worst_path $endpoint] slack latency
    set launched [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack >= $skew_margin || $launched < $skew_margin + $skew_reserve} {
      break
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    lassign [pin_centre $clock] x y
    set buffer [odb::dbInst_create $block $master eco_skew_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block eco_skew_net_$added]
    $local setSigType CLOCK
    $clock disconnect
    $clock connect $local
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    incr added
  }
  lassign [worst_path $endpoint] slack latency
  puts [format "ECO: %s %.3f ns of setup after %d clock buffers, latency %.3f ns, its own paths %.3f ns" \
    $endpoint $slack $count $latency [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]]
}
puts [format "ECO: %d clock buffers for later capture" $added]

# HOLD
# As in the rounds, scan_en is left free so that shift paths into the
# delayed registers are repaired too.
read_constraints flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
repair_timing -hold -hold_margin 0.05
set_false_path -hold -from [get_ports scan_in*]
set_case_analysis 0 [get_ports scan_en]

# A buffer that the repair put on a hard pin's net can leave the pin with
# no diode nearby (flow/hard_diodes.tcl).
puts "ECO: hard-pin diodes: [hard_diode_counts [add_hard_diodes skew_hard_diode 70]]"
legalize_new_cells $cells_before
puts "Decap cells: [place_decap_cells DECAP_SKEW_]"
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set changed [changed_nets $cells_before $pins_before]
puts "ECO: $changed nets changed and routed again"

# ROUTE
global_route -end_incremental -allow_congestion
set drc_report $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 15
set minutes [expr {([clock seconds] - $start) / 60.0}]
check_antennas -report_file $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_antennas.txt

write_stage

set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set report [open $reports/[file rootname [file tail $::env(FLOW_OUTPUT)]]_summary.txt w]
puts $report [format "drc_violations %d\nantenna_violations %d\nfanout_trees %d\nclock_buffers %d\nnets_changed %d\nroute_minutes %.1f" \
  $violations [check_antennas] $trees $added $changed $minutes]
close $report
