# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name fabric_clk -period 16.667 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The chip ties scan enable and test mode low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps the BIST select of every macro low.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "lib_pin_name == A_BIST_EN"]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# INPUT STREAM
set_input_delay {*}$core -max 3.3 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core -max 3.3 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" s_axis_*]

# OUTPUT STREAM AND FEEDBACK
set_input_delay {*}$core -max 3.75 [get_ports -filter "direction == input" {m_axis_* fb_*}]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" {m_axis_* fb_*}]
set_output_delay {*}$core -max 3.75 [get_ports -filter "direction == output" {m_axis_* fb_*}]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" {m_axis_* fb_*}]

# CONTEXT MEMORY
set_input_delay {*}$core -max 4.6 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 4.6 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m_axi_*]

# CONFIGURATION
set_input_delay {*}$fabric -max 7.5 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0.0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 7.5 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0.0 [get_ports -filter "direction == output" ahb_*]

# RESETS
set_input_delay {*}$core 0.0 [get_ports {core_rst_n por_rst_n}]
set_input_delay {*}$fabric 0.0 [get_ports fabric_rst_n]

# por_rst_n and fabric_rst_n assert asynchronously and core_rst_n is sampled
# by the core reset synchronizer. Every reset is released through a
# synchronizer, so each port is bounded to one core period instead of a budget.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {core_rst_n por_rst_n fabric_rst_n}]

# A reset that is asynchronous to its clock has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n por_rst_n fabric_rst_n}]

# SCAN PORTS
# The chains are timed in shift. Here scan enable is low, so scan_in reaches
# only the idle leg of each scan mux and scan_out shows a flop that nothing
# outside reads. Each port counts from the clock of its own chain, and all
# are bounded to one core period, without hold.
source flow/constraints/scan_ports.sdc
scan_port_delays $core $fabric 0.0
set_max_delay -ignore_clock_latency 8.333 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 8.333 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# CLOCK DOMAIN CROSSINGS
# Core and fabric clocks are asynchronous. Bridge toggles and reset copies
# pass two-flop synchronizers and the bridge data is held while they settle,
# so each direction is bounded to one core period.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
