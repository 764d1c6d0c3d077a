source flow/common.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set reports $::env(FLOW_BUILD)/reports

if {![grt::have_routes]} {
  error "$::env(FLOW_INPUT) has no global route"
}

# DETAILED ROUTE
set drc_report $reports/8_1_routed_drc.rpt
set_routing_layers -signal Metal2-Metal5
# The router's later passes gain little: on the first routed block it stood
# at 247 violations after pass 4, 184 after pass 7 and 178 after pass 9, at
# about five minutes a pass. It stops after pass 14, and what is left goes to
# the routed ECO and to the sign-off's routing check.
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 15]
set start [clock seconds]
detailed_route {*}$route_args

# ANTENNAS
# Diodes went in at global route. Violations left on the detailed wires are
# repaired in the routed ECO, in the same incremental route as the timing
# repair, since each round here would cost another pass of the router.
check_antennas -report_file $reports/8_1_routed_antennas.txt
set minutes [expr {([clock seconds] - $start) / 60.0}]

# CHECKS
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts [format "Detailed route: %d violations, %.1f minutes" $violations $minutes]

check_placement -verbose
set report [open $reports/8_1_routed_summary.txt w]
puts $report [format "drc_violations %d\nroute_minutes %.1f\nantenna_violations %d" \
  $violations $minutes [check_antennas]]
close $report

# A database with violations is still written, so that the later stages and
# the sign-off run show every open item. The sign-off's routing check fails
# on each violation.
if {$violations > 0} {
  puts "WARNING: $violations routing violations remain, see $drc_report"
}

write_stage
