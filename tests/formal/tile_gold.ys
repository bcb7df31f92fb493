read_slang --top mscg_tile --ignore-assertions --blackboxed-module mscg_fma --blackboxed-module mscg_clock_gate gold/mscg_pkg.sv gold/mscg_tile.sv gold/mscg_hold.sv gold/mscg_coef.sv gold/mscg_recursion.sv gold/mscg_update.sv gold/mscg_recip_seed.sv gold/mscg_clock_gate.sv gold/mscg_fma.sv gold/mscg_fma_align.sv gold/mscg_fma_product.sv gold/mscg_fma_round.sv gold/mscg_booth_encoder.sv gold/mscg_dadda_tree.sv gold/mscg_prefix_adder.sv gold/mscg_lza_predictor.sv clock_gate_cell.sv
hierarchy -top mscg_tile
proc
flatten

# each gated register of mscg_update loads on its gate's enable, as it does with scan_en at 0
select -assert-count 6 t:mscg_clock_gate
select -set gated c:$driver$u_update.residual c:$driver$u_update.pair_? c:$driver$u_update.align* c:$driver$u_update.bypass_* c:$driver$u_update.delay* c:$driver$u_update.vout_data
select -assert-count 20 @gated t:$dff %i
select -assert-count 20 @gated
chtype -set gated_register @gated
connect -port $driver$u_update.residual EN group_enable[0]
connect -port $driver$u_update.pair_x EN group_enable[0]
connect -port $driver$u_update.pair_p EN group_enable[0]
connect -port $driver$u_update.align[0] EN group_enable[1]
connect -port $driver$u_update.align[1] EN group_enable[1]
connect -port $driver$u_update.align[2] EN group_enable[1]
connect -port $driver$u_update.align[3] EN group_enable[1]
connect -port $driver$u_update.delay[0] EN group_enable[2]
connect -port $driver$u_update.delay[1] EN group_enable[2]
connect -port $driver$u_update.delay[2] EN group_enable[2]
connect -port $driver$u_update.delay[3] EN group_enable[2]
connect -port $driver$u_update.vout_data EN group_enable[3]
connect -port $driver$u_update.bypass_x[0] EN u_update.bypass_x_enable
connect -port $driver$u_update.bypass_x[1] EN u_update.bypass_x_enable
connect -port $driver$u_update.bypass_x[2] EN u_update.bypass_x_enable
connect -port $driver$u_update.bypass_x[3] EN u_update.bypass_x_enable
connect -port $driver$u_update.bypass_p[0] EN u_update.bypass_p_enable
connect -port $driver$u_update.bypass_p[1] EN u_update.bypass_p_enable
connect -port $driver$u_update.bypass_p[2] EN u_update.bypass_p_enable
connect -port $driver$u_update.bypass_p[3] EN u_update.bypass_p_enable
techmap -map gated_register.v @gated
delete t:mscg_clock_gate
connect -set u_update.port_clk core_clk
connect -set u_update.align_clk core_clk
connect -set u_update.delay_clk core_clk
connect -set u_update.output_clk core_clk
connect -set u_update.bypass_x_clk core_clk
connect -set u_update.bypass_p_clk core_clk
opt_clean
select -assert-none t:$dff t:$dffe %u w:core_clk %co:+[CLK] %d

# the fma units are cut out, so their operands and enables leave the tile and their results enter it
select -assert-count 3 t:mscg_fma
expose -input w:result_x w:result_t w:result_p
expose w:x_operand_a w:x_operand_b w:x_operand_c w:t_operand_a w:t_operand_b w:t_operand_c w:p_operand_a w:p_operand_b w:p_operand_c w:unit_enable
expose w:recursion_active w:element_busy w:start w:u_recursion.running w:u_recursion.phase w:u_update.stage_valid w:group_enable w:u_hold.unit_enable_q
delete t:mscg_fma
opt_clean
check -assert
setundef -zero -init
rename mscg_tile tile_cut

