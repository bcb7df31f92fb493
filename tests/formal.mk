FORMAL_DIR := build/formal
FORMAL_CSV ?= build/signoff/mscg_tile/mutants/mutants.csv
FORMAL_TOP_CSV ?= build/signoff/yapok_mscg/mutants/mutants.csv
FORMAL_TIMEOUT ?= 1800

.PHONY: prove-mutants

# the mutant's patch is generated from the csv into its own folder, with the rtl as gold. a
# mutant of the top's draw names the top's csv.
formal_patch = rm -rf $(FORMAL_DIR)/mutant_$(1) && \
  $(ROOT)/tests/formal/mutant_patch.py $(if $(2),$(2),$(FORMAL_CSV)) $(1) $(ROOT)/rtl $(FORMAL_DIR)/mutant_$(1)/rtl && \
  ln -s $(ROOT)/rtl $(FORMAL_DIR)/mutant_$(1)/gold && \
  cp $(ROOT)/tests/formal/*.ys $(ROOT)/tests/formal/*.sv $(ROOT)/tests/formal/*.v $(ROOT)/tests/formal/*.sby $(FORMAL_DIR)/mutant_$(1)/

formal_prove = $(call formal_patch,$(1)) && \
  cd $(FORMAL_DIR)/mutant_$(1) && \
  if [ -f mutant_$(1).sby ]; then timeout $(FORMAL_TIMEOUT) sby -f mutant_$(1).sby; \
  else timeout $(FORMAL_TIMEOUT) yosys -q -l mutant_$(1).log mutant_$(1).ys; fi

# a further SymbiYosys task in a mutant's folder
formal_task = cd $(FORMAL_DIR)/mutant_$(1) && timeout $(FORMAL_TIMEOUT) sby -f $(2).sby

# a task that must find a counterexample on a mutant that the benches catch
formal_control = if ( $(call formal_task,$(1),$(2)) ) > $(FORMAL_DIR)/mutant_$(1)_$(2).out 2>&1; then \
  echo "mutant $(1) passed $(2), the proof is vacuous" >&2; exit 1; \
  fi; \
  grep -H "DONE (FAIL" $(FORMAL_DIR)/mutant_$(1)/$(2)/logfile.txt

# the top's rules that the tile proofs of 12 and 100 assume, on the unmodified rtl, beside two
# copies with one gate opened: the spine's idle flag without the pending recursions, and the
# ingress's header check without the tiles' idle flag
TOP_RULES_DIR := $(FORMAL_DIR)/top_rules

top_rules_setup = rm -rf $(TOP_RULES_DIR) && \
  mkdir -p $(TOP_RULES_DIR)/spine_control $(TOP_RULES_DIR)/ingress_control && \
  ln -s $(ROOT)/rtl $(TOP_RULES_DIR)/rtl && \
  cp $(ROOT)/tests/formal/top_rules.sby $(ROOT)/tests/formal/top_rules.sv $(ROOT)/tests/formal/clock_gate_cell.sv $(ROOT)/tests/formal/regfile_cell.sv $(TOP_RULES_DIR)/ && \
  cp -r $(ROOT)/rtl $(TOP_RULES_DIR)/spine_control/rtl && \
  sed -i 's/ & ~(|busy_q) & ~(|pending);/ \& ~(|busy_q);/' $(TOP_RULES_DIR)/spine_control/rtl/mscg_spine.sv && \
  ! cmp -s $(ROOT)/rtl/mscg_spine.sv $(TOP_RULES_DIR)/spine_control/rtl/mscg_spine.sv && \
  cp -r $(ROOT)/rtl $(TOP_RULES_DIR)/ingress_control/rtl && \
  sed -i 's/ & tiles_idle & status_empty;/ \& status_empty;/' $(TOP_RULES_DIR)/ingress_control/rtl/mscg_ingress.sv && \
  ! cmp -s $(ROOT)/rtl/mscg_ingress.sv $(TOP_RULES_DIR)/ingress_control/rtl/mscg_ingress.sv

top_rules_task = cd $(TOP_RULES_DIR) && timeout $(FORMAL_TIMEOUT) sby -f top_rules.sby $(1)

# an opened gate must break the named tile rule with a counterexample
top_rules_control = if ( $(call top_rules_task,$(1)) ) > $(TOP_RULES_DIR)/$(1).out 2>&1; then \
  echo "$(1) passed top_rules, the proof is vacuous" >&2; exit 1; \
  fi; \
  grep -H "DONE (FAIL" $(TOP_RULES_DIR)/top_rules_$(1)/logfile.txt && \
  grep -H "failed assertion .* at $(2) " $(TOP_RULES_DIR)/top_rules_$(1)/logfile.txt

# the opened gates and mutants 0 and 1, which the benches catch, must fail before the proofs count
prove-mutants:
	mkdir -p $(FORMAL_DIR)
	( $(top_rules_setup) )
	$(call top_rules_control,spine_control,start_rules)
	$(call top_rules_control,ingress_control,element_rules)
	( $(call top_rules_task,proof) )
	if ( $(call formal_prove,0) ) > $(FORMAL_DIR)/mutant_0.out 2>&1; then \
	  echo "mutant 0 proved equivalent, the proofs are vacuous" >&2; exit 1; \
	fi
	grep "model found: FAIL" $(FORMAL_DIR)/mutant_0/mutant_0.log
	$(call formal_control,0,shift_out_unit)
	( $(call formal_patch,1) )
	$(call formal_control,1,recursion_12)
	$(call formal_control,1,shift_out_tile)
	( $(call formal_prove,2) )
	( $(call formal_prove,18) )
	( $(call formal_prove,25) )
	( $(call formal_prove,12) )
	( $(call formal_task,12,recursion_12) )
	( $(call formal_prove,100) )
	( $(call formal_task,100,shift_out_unit) )
	( $(call formal_task,100,shift_out_tile) )
	( $(call formal_patch,top_91,$(FORMAL_TOP_CSV)) )
	$(call formal_control,top_91,fifo_out_90)
	( $(call formal_patch,top_90,$(FORMAL_TOP_CSV)) )
	( $(call formal_task,top_90,fifo_out_90) )
	grep -H "SUCCESS\|FAIL" $(FORMAL_DIR)/mutant_*/mutant_*.log
	grep -H "DONE" $(FORMAL_DIR)/mutant_*/*/logfile.txt $(TOP_RULES_DIR)/*/logfile.txt
