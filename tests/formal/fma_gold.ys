read_slang --top mscg_fma --ignore-assertions gold/mscg_pkg.sv gold/mscg_fma.sv gold/mscg_fma_align.sv gold/mscg_fma_product.sv gold/mscg_fma_round.sv gold/mscg_booth_encoder.sv gold/mscg_dadda_tree.sv gold/mscg_prefix_adder.sv gold/mscg_lza_predictor.sv
hierarchy -top mscg_fma
proc
flatten
opt_clean
opt_dff -nosdff
