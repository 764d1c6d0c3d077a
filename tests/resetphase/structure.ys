# Functional mode: test_mode tied low, so the synchronizer bypasses fold away.
hierarchy -top aswan_rohcd
proc
flatten
delete -input w:test_mode
setundef -undriven -zero
opt_clean
opt_expr
opt_clean

# FLOPS REACHED ASYNCHRONOUSLY
# From a reset port through gates and through the asynchronous pins of flops, never through D, EN or CLK.
select -set flops t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce %u
select -set core_clocked w:core_clk %a %co1:+[CLK] @flops %i
select -set core_async w:core_rst_n %co*:-$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dff,$dffe,$sdff,$sdffe,$sdffce[CLK,D,EN,SRST] @flops %i c:$driver$u_reset_ctrl.u_core_sync.* %d
select -set fabric_async w:fabric_rst_n %co*:-$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dff,$dffe,$sdff,$sdffe,$sdffce[CLK,D,EN,SRST] @flops %i @core_clocked %i c:$driver$u_regbank_core.u_bridge_reset_sync.* %d
select -set run_driver w:u_reset_ctrl.core_run_n %a %ci1:+[Q] @flops %i @core_clocked %i
select -set bridge_driver w:u_regbank_core.bridge_rst_n %a %ci1:+[Q] @flops %i @core_clocked %i

log RESETPHASE STRUCTURE flops that core_rst_n clears asynchronously beyond its synchronizer:
select -count @core_async
select -list @core_async
log RESETPHASE STRUCTURE core_clk flops that fabric_rst_n clears asynchronously beyond the bridge reset synchronizer:
select -count @fabric_async
select -list @fabric_async
log RESETPHASE STRUCTURE core_clk flops driving u_reset_ctrl.core_run_n and u_regbank_core.bridge_rst_n:
select -count @run_driver
select -count @bridge_driver

select -assert-none @core_async
select -assert-none @fabric_async
select -assert-count 1 @run_driver
select -assert-count 1 @bridge_driver
log RESETPHASE STRUCTURE PASS
