set core_period 1000
set fab_period 909
source flow/constraints/yapok_mscg_clocks.sdc

# scan controls are held low in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source flow/constraints/yapok_mscg_ports.sdc

# scan ports sit on the west edge beside the kernel engine's
set scan_budget 400
set scan_load 4
source flow/constraints/yapok_mscg_scan.sdc

# scan_en is held at 0 here, so no scan flop captures its scan input, and the setup from the scan
# input ports is cut. Their hold stays timed, and shift mode times their setup at the tester's period.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The clocks are asynchronous. Gray pointers and synchronized flags cross between
# them, so each crossing is bounded by the faster period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
