read_slang --top mscg_fma --ignore-assertions rtl/mscg_pkg.sv rtl/mscg_fma.sv rtl/mscg_fma_align.sv rtl/mscg_fma_product.sv rtl/mscg_fma_round.sv rtl/mscg_booth_encoder.sv rtl/mscg_dadda_tree.sv rtl/mscg_prefix_adder.sv rtl/mscg_lza_predictor.sv
hierarchy -top mscg_fma
proc
flatten
opt_clean
opt_dff -nosdff
