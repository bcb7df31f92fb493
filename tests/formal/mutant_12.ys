# the mutated module alone differs
read_slang --top mscg_recip_seed gold/mscg_pkg.sv gold/mscg_recip_seed.sv
proc
rename mscg_recip_seed gold
design -stash gold
read_slang --top mscg_recip_seed rtl/mscg_pkg.sv rtl/mscg_recip_seed.sv
proc
rename mscg_recip_seed gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -falsify -prove-asserts -show-ports -timeout 300 miter
design -reset

# seeds of both versions
read_slang --top mscg_recip_seed gold/mscg_pkg.sv gold/mscg_recip_seed.sv
proc
rename mscg_recip_seed seed_gold
design -stash seed_gold
read_slang --top mscg_recip_seed rtl/mscg_pkg.sv rtl/mscg_recip_seed.sv
proc
rename mscg_recip_seed seed_gate
design -stash seed_gate

# filled pipeline, ranks as wires
script fma_gold.ys
select -assert-none t:$dff t:$sdff* t:$adff* t:$dlatch*
select -assert-none t:$dffe w:enable %co:+[EN] %d
techmap -map transparent.v t:$dffe
check -assert
rename mscg_fma unit
design -copy-from seed_gold -as seed_gold seed_gold
design -copy-from seed_gate -as seed_gate seed_gate
read_verilog -sv -formal nan_first.sv
hierarchy -top nan_first
proc
chformal -lower
flatten
opt -fast
sat -verify -prove-asserts -show-ports -timeout 600 nan_first
