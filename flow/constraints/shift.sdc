# CLOCKS
# The tester drives both clock ports with the 20 MHz shift clock, in phase.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift holds scan enable and test mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# CORE PORTS
set core_ports {s_axis_* m_axis_* fb_* m_axi_*}
set_input_delay {*}$core -max 10.0 [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$core -max 10.0 [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" $core_ports]

# FABRIC PORTS
set_input_delay {*}$fabric -max 10.0 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 10.0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0.0 [get_ports -filter "direction == output" ahb_*]

# SCAN PORTS
source flow/constraints/scan_ports.sdc
scan_port_delays $core $fabric 10.0

# RESETS
# The tester holds every reset inactive while it shifts, since in test mode
# the reset ports reach the registers directly and would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n por_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# No chain crosses between the domains, and the synchronizers and bridge
# registers take their scan input while scan enable is high, so the
# functional crossings are bounded as in the functional mode and have no
# hold relation.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
