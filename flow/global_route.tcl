source flow/common.tcl
source flow/hard_diodes.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set reports $::env(FLOW_BUILD)/reports

# ROUTING RESOURCES
# Metal2 carries most of the cells' pin access, so it keeps the largest
# reserve. The stock reserves of 0.65, 0.5 and 0.15 left 4,582 overflows
# between the macro groups, and 0.4, 0.3 and 0.1 left 1,712.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# GLOBAL ROUTE
# After 10 rounds, 108 of the 115 overflows were on four nets that crossed the
# east macro column on Metal4, where the macros block every vertical layer.
# They are scan links and a clock branch between cells above and below that
# column, and their only way round is the gap between the two columns. With
# 50 rounds the router finds that detour and no overflow is left. Any that
# is left is kept and recorded, so that detailed routing shows where it fails.
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $reports/7_2_groute_congestion.rpt

# TIMING REPAIR
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_2_groute_congestion_repair.rpt

estimate_parasitics -global_routing
# Chains of rebuffer cells are not removed here: remove_buffers stopped with
# signal 11 in the global router's net callback.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 10 -skip_last_gasp
global_route -start_incremental
# A buffer that the repair put on a hard pin's net can leave the pin with
# no diode nearby (flow/hard_diodes.tcl).
puts "Hard-pin diodes: [hard_diode_counts [add_hard_diodes groute_hard_diode 70]]"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_2_groute_congestion_timing.rpt

# Hold is repaired in the clock-tree stage and again on the routed database
# with extracted parasitics. Here repair_timing -hold ran for over 15 minutes
# on 235 endpoints without finishing one pass.

# ANTENNAS
# Diodes placed on the global routes cost no extra pass of the detailed
# router, where each round of repair after routing reruns its first passes.
# What is left after routing is repaired in the routed ECO.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/7_2_groute_antennas.txt

# SLACK BY CORNER
estimate_parasitics -global_routing
write_slack_report $reports/7_2_groute_timing.txt

write_guides $::env(FLOW_BUILD)/7_2_groute.guide
write_stage
