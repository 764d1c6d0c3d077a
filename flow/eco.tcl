source flow/common.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(FLOW_BUILD)/reports
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(FLOW_BUILD)/8_2_eco_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# SNAPSHOT
# Placement and pin counts before the repair tell which nets must be
# routed again afterwards.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# Filler and decap cells leave no room for new cells, so they are taken
# out and placed again once the repair is legalized.
remove_fillers

# Antenna diodes for what the detailed wires still break. Their nets gain a
# pin, so they are routed again below with the timing repair's nets.
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
}

global_route -start_incremental

# Routed wires overload drivers that the global routes did not, so slew and
# capacitance are repaired on the extraction first.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
# scan_en is left free for hold, so that shift paths are repaired too. The
# route that follows moved hold by up to 0.045 ns, so the margin is 0.06 ns.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.06
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Decap goes back into every gap before the fill cells, under its own name,
# so that the fill step places no decap.
filler_placement -prefix DECAP_ECO_ {sg13g2_decap_8 sg13g2_decap_4}
filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHANGED NETS
# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]] || [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set changed $name $net
  }
}
# ROUTING FROM THE GUIDES
# Every signal and clock net loses its wires and is routed again from its
# global-route guides, the changed nets from their new ones. The detailed
# router could not take the routed wires back: it stopped with DRT-1010
# (non-orthogonal wire) on nets whose segments end exactly on an off-grid
# port or SRAM pin (extension 0), once on 57 nets and, with those nets
# rerouted, again on two clock nets; and with the other wires kept its first
# pass counted 308,798 violations at 30%, against 7,150 at that point of a
# route from the guides (runs/routed-pass.rst).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $changed] nets changed, $rerouted nets routed again from their guides"

# ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_2_eco_congestion.rpt
set drc_report $reports/8_2_eco_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 15
check_antennas -report_file $reports/8_2_eco_antennas.txt
set minutes [expr {([clock seconds] - $start) / 60.0}]

# The extraction drops the router's minimum-area patches from the wires, so
# the database is written before it.
write_stage

# SLACK BY CORNER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(FLOW_BUILD)/8_2_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
write_slack_report $reports/8_2_eco_timing.txt

set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
# The database is written with its violations, so that the final stages
# and the sign-off run show every open item. The sign-off's routing check
# fails on each one.
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain after the ECO, see $drc_report"
}
set report [open $reports/8_2_eco_summary.txt w]
puts $report [format "drc_violations %d\nantenna_violations %d\nnets_changed %d\nnets_rerouted %d\nroute_minutes %.1f" \
  $violations [check_antennas] [dict size $changed] $rerouted $minutes]
close $report
