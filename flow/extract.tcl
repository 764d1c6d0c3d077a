source flow/common.tcl

open_stage $::env(FLOW_INPUT)
set ::clock_tree_built 1
set reports $::env(FLOW_BUILD)/reports

# EXTRACTION AT THE SIGN-OFF'S CORNERS
# The platform's rules are nominal. Each corner's SPEF scales resistance and
# capacitance as the sign-off does, 1.12 at slow and 0.88 at fast, and the
# typical SPEF is nominal. The extraction drops the router's patches from the
# wires in memory, so it runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set applied 1.0
foreach {corner scale} [list slow [dict get $rc_scale slow] typ 1.0 fast [dict get $rc_scale fast]] {
  set factor [expr {$scale / $applied}]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $::env(FLOW_OUTPUT)_$corner.spef
}
foreach {corner scale} $rc_scale {
  read_spef -corner $corner $::env(FLOW_OUTPUT)_$corner.spef
}
read_constraints flow/constraints/func.sdc
write_slack_report $reports/[file tail $::env(FLOW_OUTPUT)]_timing.txt
