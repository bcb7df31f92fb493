read_slang --top fifo_out_probe --ignore-assertions --blackboxed-module mscg_clock_gate --blackboxed-module mscg_regfile rtl/mscg_pkg.sv rtl/mscg_fifo_out.sv rtl/mscg_sync.sv rtl/mscg_regfile.sv rtl/mscg_clock_gate.sv clock_gate_cell.sv regfile_cell.sv fifo_out_probe.sv
hierarchy -top fifo_out_probe
proc
flatten
opt_clean

# the core side is cut off, so its request, clear flag and write pointer enter as free inputs and
# the fabric side runs on its own clock. its outputs to the core side are registers compared below.
select -assert-count 1 t:mscg_clock_gate
select -assert-count 1 t:mscg_regfile
delete t:mscg_clock_gate t:mscg_regfile w:core_clk %co:+[CLK] t:$dff %i
opt_clean
select -assert-none w:core_clk %co:+[CLK] t:$dff %i
delete -port w:almost_full w:core_clear
opt_clean
expose -input w:u_fifo.request w:u_fifo.core_clear w:u_fifo.write_gray w:u_fifo.read_data
expose w:u_fifo.read_issue w:u_fifo.read_pointer

# every fab_clk register but the mutated one is compared, and that one through running_word
expose -dff w:* w:u_fifo.macro_valid %d
opt_clean
check -assert
setundef -zero -init
rename fifo_out_probe fifo_out_gate
