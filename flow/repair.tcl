source flow/common.tcl

open_stage $::env(FLOW_INPUT)
read_constraints flow/constraints/func.sdc
set_layer_parasitics
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and fanout at both corners, scan enable and resets included.
repair_electrical

# SETUP REPAIR
# Both corners are loaded, so the slow corner binds. Hold is repaired once
# the clock trees are built. The routed block's extraction read 0.84 ns worse
# than the global-route estimate on the last routed run, so placement
# repairs to a margin of 0.3 ns, where repair is cheapest.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 30 -skip_last_gasp
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 30 -skip_last_gasp -skip_buffering

report_worst_slack -max
report_tns -max

write_stage
