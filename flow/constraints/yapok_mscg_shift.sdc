set core_period 10000
set fab_period 10000
source flow/constraints/yapok_mscg_clocks.sdc

# scan flops shift, while the clock gates' test enables stay free because
# OpenSTA passes no clock edge through an ICG whose SE is held at 1
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# test mode takes the resets straight from their ports
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# tester
set fabric_inputs [get_ports {fab_in_tdata[*] fab_in_tvalid[*] fab_in_tlast[*] fab_out_tready[*]}]
set fabric_outputs [get_ports {fab_in_tready[*] fab_out_tdata[*] fab_out_tvalid[*] fab_out_tlast[*]}]
set core_inputs [get_ports {ingress_data[*] ingress_valid status_ready}]
set core_outputs [get_ports {ingress_ready status_data[*] status_valid}]
foreach {clock inputs outputs} [list core_clk $core_inputs $core_outputs fab_clk $fabric_inputs $fabric_outputs] {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# scan_en reaches the clock gates of both domains
set_input_delay {*}[at_mean_arrival core_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival fab_clk] -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival fab_clk] -min 0 -add_delay [get_ports scan_en]

# The tester holds the resets through the shift, and scan_mode takes each one around its
# synchronizers into both domains. Both are therefore timed from both shift clocks with their hold
# checks, and the crossing bound and hold cut of the clock constraints are removed from them.
set resets [get_ports {core_rst_n fab_rst_n}]
unset_path_exceptions -from $resets
foreach clock {core_clk fab_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 -add_delay $resets
  set_input_delay {*}$outside -min 0 -add_delay $resets
}

# scan_mode passes each reset around its synchronizer, so the synchronizer flops drive nothing
# that is observed in shift, and the removal checks on their asynchronous pins are cut.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] -filter "lib_pin_name == RESETN"]

set scan_budget 4000
set scan_load 8
source flow/constraints/yapok_mscg_scan.sdc

# Both clocks shift at the tester's period, so the setup checks between them stand, while the
# functional crossings into the synchronizers, which capture nothing in shift, have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
