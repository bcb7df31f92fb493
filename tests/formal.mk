FORMAL_DIR := build/formal
FORMAL_CSV ?= build/signoff/mscg_tile/mutants/mutants.csv
FORMAL_TIMEOUT ?= 1800

.PHONY: prove-mutants

# the mutant's patch is generated from the csv into its own folder, with the rtl as gold
formal_prove = rm -rf $(FORMAL_DIR)/mutant_$(1) && \
  $(ROOT)/tests/formal/mutant_patch.py $(FORMAL_CSV) $(1) $(ROOT)/rtl $(FORMAL_DIR)/mutant_$(1)/rtl && \
  ln -s $(ROOT)/rtl $(FORMAL_DIR)/mutant_$(1)/gold && \
  cp $(ROOT)/tests/formal/*.ys $(ROOT)/tests/formal/*.sv $(ROOT)/tests/formal/*.v $(ROOT)/tests/formal/*.sby $(FORMAL_DIR)/mutant_$(1)/ && \
  cd $(FORMAL_DIR)/mutant_$(1) && \
  if [ -f mutant_$(1).sby ]; then timeout $(FORMAL_TIMEOUT) sby -f mutant_$(1).sby; \
  else timeout $(FORMAL_TIMEOUT) yosys -q -l mutant_$(1).log mutant_$(1).ys; fi

# mutant 0 is caught by the benches, so its proof must fail before the survivors count
prove-mutants:
	mkdir -p $(FORMAL_DIR)
	if ( $(call formal_prove,0) ) > $(FORMAL_DIR)/mutant_0.out 2>&1; then \
	  echo "mutant 0 proved equivalent, the proofs are vacuous" >&2; exit 1; \
	fi
	grep "model found: FAIL" $(FORMAL_DIR)/mutant_0/mutant_0.log
	( $(call formal_prove,2) )
	( $(call formal_prove,18) )
	( $(call formal_prove,25) )
	( $(call formal_prove,12) )
	( $(call formal_prove,100) )
	grep -H "SUCCESS\|FAIL" $(FORMAL_DIR)/mutant_*/mutant_*.log
	grep -H "DONE" $(FORMAL_DIR)/mutant_100/mutant_100/logfile.txt
