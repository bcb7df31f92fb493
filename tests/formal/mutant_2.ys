# the mutated module alone differs
read_slang --top mscg_fma_round gold/mscg_fma_round.sv
proc
rename mscg_fma_round gold
design -stash gold
read_slang --top mscg_fma_round rtl/mscg_fma_round.sv
proc
rename mscg_fma_round gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -falsify -prove-asserts -show-ports -timeout 300 miter
design -reset

# start of zeros, four cycles
script fma_gold.ys
rename mscg_fma gold
design -stash gold
script fma_gate.ys
rename mscg_fma gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -seq 4 -set-init-zero -show-ports -timeout 300 miter
design -reset

# filled pipeline, ranks as wires
script fma_gold.ys
select -assert-none t:$dff t:$sdff* t:$adff* t:$dlatch*
select -assert-none t:$dffe w:enable %co:+[EN] %d
techmap -map transparent.v t:$dffe
check -assert
rename mscg_fma gold
design -stash gold
script fma_gate.ys
select -assert-none t:$dff t:$sdff* t:$adff* t:$dlatch*
select -assert-none t:$dffe w:enable %co:+[EN] %d
techmap -map transparent.v t:$dffe
check -assert
rename mscg_fma gate
design -copy-from gold -as gold gold
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
sat -verify -prove-asserts -show-ports -timeout 600 miter
