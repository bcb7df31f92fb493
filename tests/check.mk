CHECKS_DIR := build/checks
CHECKS_TIMEOUT := timeout 60
CHECKS_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps
CHECKS_IVERILOG := iverilog -g2012
CHECKS_VECTORS := tests/cases/fma_vectors.txt
CHECKS_CANCEL_VECTORS := tests/cases/cancel_vectors.txt
CHECKS_MODEL_SOURCES := rtl/mscg_pkg.sv tb/mscg_model_pkg.sv tests/fma_model_tb.sv
CHECKS_UNIT_SOURCES := rtl/mscg_pkg.sv tests/fma_unit_tb.sv

.PHONY: check-model check-fma fma-vectors cancel-vectors

# A testbench run passes only with exit status 0 and a last line of "N passed, 0 failed",
# so a crash, a time-out or a run that stops early fails as well.
define checks_run
$(CHECKS_TIMEOUT) $(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0
tail -n 1 $(2) | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
endef

define checks_require
command -v $(1) > /dev/null || { echo "$(1) not found" >&2; exit 1; }
endef

$(CHECKS_DIR)/gen_fma_vectors: tests/gen_fma_vectors.c
	@$(call checks_require,cc)
	mkdir -p $(CHECKS_DIR)
	cc -std=c99 -O2 -Wall -Wextra -o $@ $< -lm

$(CHECKS_DIR)/fma_model_tb/fma_model_tb: $(CHECKS_MODEL_SOURCES)
	@$(call checks_require,verilator)
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_VERILATOR) --top-module fma_model_tb -Mdir $(CHECKS_DIR)/fma_model_tb -o fma_model_tb $(CHECKS_MODEL_SOURCES) > $(CHECKS_DIR)/fma_model_tb.build.log 2>&1 || { cat $(CHECKS_DIR)/fma_model_tb.build.log; exit 1; }

$(CHECKS_DIR)/fma_model_tb.vvp: $(CHECKS_MODEL_SOURCES)
	@$(call checks_require,iverilog)
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_IVERILOG) -o $@ $(CHECKS_MODEL_SOURCES)

# lint warnings in the unit are listed, and only its results decide the check
$(CHECKS_DIR)/fma_unit_tb/fma_unit_tb: $(CHECKS_UNIT_SOURCES) $(wildcard rtl/*.sv)
	@$(call checks_require,verilator)
	@test -f rtl/mscg_fma.sv || { echo "rtl/mscg_fma.sv not found" >&2; exit 1; }
	mkdir -p $(CHECKS_DIR)
	$(CHECKS_VERILATOR) -Wno-fatal --top-module fma_unit_tb -y rtl -Mdir $(CHECKS_DIR)/fma_unit_tb -o fma_unit_tb $(CHECKS_UNIT_SOURCES) > $(CHECKS_DIR)/fma_unit_tb.build.log 2>&1 || { cat $(CHECKS_DIR)/fma_unit_tb.build.log; exit 1; }
	grep '^%Warning' $(CHECKS_DIR)/fma_unit_tb.build.log || true

# the committed vectors are regenerated and must match the host library
check-model: $(CHECKS_DIR)/gen_fma_vectors $(CHECKS_DIR)/fma_model_tb/fma_model_tb $(CHECKS_DIR)/fma_model_tb.vvp
	@$(call checks_require,vvp)
	$(CHECKS_DIR)/gen_fma_vectors > $(CHECKS_DIR)/fma_vectors.txt
	cmp tests/cases/fma_vectors.txt $(CHECKS_DIR)/fma_vectors.txt
	$(CHECKS_DIR)/gen_fma_vectors -c > $(CHECKS_DIR)/cancel_vectors.txt
	cmp $(CHECKS_CANCEL_VECTORS) $(CHECKS_DIR)/cancel_vectors.txt
	$(CHECKS_DIR)/gen_fma_vectors -t > $(CHECKS_DIR)/recip_seed_table.txt
	$(call checks_run,$(CHECKS_DIR)/fma_model_tb/fma_model_tb +verilator+quiet +vectors=$(CHECKS_VECTORS) +seed_table=$(CHECKS_DIR)/recip_seed_table.txt,$(CHECKS_DIR)/fma_model_verilator.log)
	$(call checks_run,vvp -n $(CHECKS_DIR)/fma_model_tb.vvp +vectors=$(CHECKS_VECTORS) +seed_table=$(CHECKS_DIR)/recip_seed_table.txt,$(CHECKS_DIR)/fma_model_icarus.log)

check-fma: $(CHECKS_DIR)/fma_unit_tb/fma_unit_tb
	$(call checks_run,$(CHECKS_DIR)/fma_unit_tb/fma_unit_tb +verilator+quiet +vectors=$(CHECKS_VECTORS),$(CHECKS_DIR)/fma_unit_verilator.log)

fma-vectors: $(CHECKS_DIR)/gen_fma_vectors
	$(CHECKS_DIR)/gen_fma_vectors > $(CHECKS_DIR)/fma_vectors.txt
	cp $(CHECKS_DIR)/fma_vectors.txt $(CHECKS_VECTORS)

cancel-vectors: $(CHECKS_DIR)/gen_fma_vectors
	$(CHECKS_DIR)/gen_fma_vectors -c > $(CHECKS_DIR)/cancel_vectors.txt
	cp $(CHECKS_DIR)/cancel_vectors.txt $(CHECKS_CANCEL_VECTORS)
