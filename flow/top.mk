TOP_CONFIG = $(ROOT)/flow/yapok_mscg/config.mk
TOP_WORK = $(ROOT)/build/yapok_mscg
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_RESULTS = $(TOP_WORK)/results/asap7/yapok_mscg/base

# views of the hardened tile that the top reads
TOP_TILE_RESULTS ?= $(ROOT)/build/mscg_tile/results/asap7/mscg_tile/base
TOP_TILE_LEF ?= $(TOP_TILE_RESULTS)/mscg_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_RESULTS)/mscg_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_RESULTS)/mscg_tile_fast.lib

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. Scan flops and
# clock gates are freed.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
TOP_ORFS = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# settings and files that each stage reads
TOP_SYNTH_VARS = DESIGN_NAME VERILOG_FILES SDC_FILE LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS DONT_USE_CELLS \
  ASAP7_USE_VT CORNER SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS SYNTH_ARGS SYNTH_HIERARCHICAL SYNTH_BLACKBOXES \
  SYNTH_SCRIPT PRE_SYNTH_TCL POST_SYNTH_TCL ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE CLKGATE_MAP_FILE
TOP_FLOORPLAN_VARS = DIE_AREA CORE_AREA IO_CONSTRAINTS ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
  LAYER_PARASITICS_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
  PRE_MACRO_PLACE_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  TAPCELL_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL PDN_TCL PRE_PDN_TCL POST_PDN_TCL DONT_USE_CELLS
TOP_FLOORPLAN_FILES = $(ROOT)/flow/scripts/top_floorplan.tcl
TOP_PLACE_VARS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN GLOBAL_PLACEMENT_ARGS PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
  PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL \
  POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT TNS_END_PERCENT DONT_USE_CELLS
TOP_CTS_VARS = PRE_CTS_TCL POST_CTS_TCL FLOW_SDC SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
  CTS_BUF_LIST CTS_BUF_DISTANCE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_ARGS MIN_CLK_ROUTING_LAYER \
  CORNERS SLOW_LIB_FILES FAST_LIB_FILES LAYER_PARASITICS_FILE DONT_USE_CELLS
TOP_CTS_FILES = $(ROOT)/flow/scripts/top_cts.tcl $(ROOT)/flow/scripts/post_cts.tcl $(ROOT)/flow/scripts/top_post_cts.tcl \
  $(ROOT)/flow/scripts/top_port_hold.tcl \
  $(ROOT)/flow/scripts/top_clock_zones.tcl $(ROOT)/flow/scripts/top_clock_trunk.tcl $(ROOT)/flow/scripts/top_scan_order.tcl \
  $(ROOT)/flow/scripts/top_floorplan.tcl \
  $(addprefix $(ROOT)/flow/constraints/yapok_mscg,.sdc _func.sdc _clocks.sdc _ports.sdc _scan.sdc)
TOP_ROUTE_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ROUTING_LAYER_ADJUSTMENT \
  SKIP_INCREMENTAL_REPAIR HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL \
  DETAILED_ROUTE_ARGS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS DONT_USE_CELLS \
  SLEW_MARGIN CAP_MARGIN
# the hooks are hashed through their variables, and the file that they source here
TOP_ROUTE_FILES = $(ROOT)/flow/scripts/top_port_hold.tcl
TOP_ECO_VARS = RCX_RULES DONT_USE_CELLS
TOP_ECO_FILES = $(ROOT)/flow/scripts/top_eco_extract.tcl $(ROOT)/flow/scripts/top_eco.tcl \
  $(ROOT)/flow/scripts/top_flat_eco.tcl $(ROOT)/flow/scripts/top_flat_eco_apply.tcl $(ROOT)/scripts/flat_design.tcl \
  $(addprefix $(ROOT)/flow/constraints/yapok_mscg,_func.sdc _shift.sdc _clocks.sdc _ports.sdc _scan.sdc) \
  $(TOP_TILE_RESULTS)/6_final.v $(TOP_TILE_RESULTS)/6_final.spef
TOP_FINAL_VARS = PRE_FINAL_REPORT_TCL ADDITIONAL_GDS GDS_ALLOW_EMPTY PWR_NETS_VOLTAGES GND_NETS_VOLTAGES

# a stamp takes a new date only when the values of its settings or the contents of their files change
define top_hash
	@mkdir -p $(TOP_STAMPS)
	@$(TOP_ORFS) $(addprefix print-,$(2)) > $@.vars
	@set -f; { cat $@.vars; for file in $$(sed 's/^[^:]*://' $@.vars) $(3); do \
	  if [ -f "$$file" ]; then sha256sum "$$file"; fi; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top $(1): inputs changed"; fi
endef

# The tile's views come from the tile's flow. Their contents are hashed with the libraries, so
# only their presence is asked for here.
$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) &:
	$(MAKE) -C $(ROOT) tile-abstract

$(TOP_STAMPS)/synth.hash: FORCE | $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
	$(call top_hash,synth,$(TOP_SYNTH_VARS))

$(TOP_STAMPS)/floorplan.hash: FORCE
	$(call top_hash,floorplan,$(TOP_FLOORPLAN_VARS),$(TOP_FLOORPLAN_FILES))

$(TOP_STAMPS)/place.hash: FORCE
	$(call top_hash,place,$(TOP_PLACE_VARS))

$(TOP_STAMPS)/cts.hash: FORCE
	$(call top_hash,cts,$(TOP_CTS_VARS),$(TOP_CTS_FILES))

$(TOP_STAMPS)/route.hash: FORCE
	$(call top_hash,route,$(TOP_ROUTE_VARS),$(TOP_ROUTE_FILES))

$(TOP_STAMPS)/eco.hash: FORCE
	$(call top_hash,eco,$(TOP_ECO_VARS),$(TOP_ECO_FILES))

$(TOP_STAMPS)/final.hash: FORCE
	$(call top_hash,final,$(TOP_FINAL_VARS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) clean_route
	rm -f $(TOP_RESULTS)/5_route_unrepaired.*
	$(TOP_ORFS) do-route
	touch $@

# The flat round of the post-route stage: both levels' netlists linked flat in sta on the flow's
# parasitics (the tile's final ones and the top's from top_eco_extract.tcl), setup at the slow corner
# in both modes, with the clock round in func mode, then hold at the fast corner in both modes on the
# swaps that setup chose; a swap is made when both hold sessions keep it. Args: pass, corner, mode,
# input list.
TOP_LOGS = $(TOP_WORK)/logs/asap7/yapok_mscg/base
TOP_FLAT_THREADS ?= 4
define top_flat_eco
FLAT_LEVEL=top FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_ECO_PASS=$(1) \
  FLAT_TILE_NETLIST=$(TOP_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(TOP_TILE_RESULTS)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP_RESULTS)/5_4_eco.v FLAT_TOP_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
  FLAT_ECO_IN=$(TOP_RESULTS)/$(4) FLAT_ECO_OUT=$(TOP_RESULTS)/5_5_flat_$(1)_$(2)_$(3).txt \
  timeout 1800 sta -no_init -no_splash -exit -threads $(TOP_FLAT_THREADS) $(ROOT)/flow/scripts/top_flat_eco.tcl \
  > $(TOP_LOGS)/5_5_flat_$(1)_$(3).log 2>&1 || { echo "flat round $(1) $(3): sta exited with status $$?, see $(TOP_LOGS)/5_5_flat_$(1)_$(3).log" >&2; exit 1; }
endef

# the flat round needs the routed tile's netlist and parasitics
$(TOP_TILE_RESULTS)/6_final.v $(TOP_TILE_RESULTS)/6_final.spef &:
	$(MAKE) -C $(ROOT) tile-final

# the post-route repair reads the routed database that it keeps aside, so it can run again alone
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/route.done | $(TOP_TILE_RESULTS)/6_final.v \
  $(TOP_TILE_RESULTS)/6_final.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(TOP_RESULTS)/5_5_flat_*.txt
	FLAT_ECO_CLOCK=1 $(call top_flat_eco,setup,slow,func) & a=$$!; $(call top_flat_eco,setup,slow,shift) & b=$$!; \
	  wait $$a; sa=$$?; wait $$b; sb=$$?; [ $$sa = 0 ] && [ $$sb = 0 ]
	sort -u $(TOP_RESULTS)/5_5_flat_setup_slow_func.txt $(TOP_RESULTS)/5_5_flat_setup_slow_shift.txt \
	  > $(TOP_RESULTS)/5_5_flat_setup.txt
	$(call top_flat_eco,hold,fast,func,5_5_flat_setup.txt) & a=$$!; \
	  $(call top_flat_eco,hold,fast,shift,5_5_flat_setup.txt) & b=$$!; \
	  wait $$a; sa=$$?; wait $$b; sb=$$?; [ $$sa = 0 ] && [ $$sb = 0 ]
	grep -Fx -f $(TOP_RESULTS)/5_5_flat_hold_fast_func.txt $(TOP_RESULTS)/5_5_flat_hold_fast_shift.txt \
	  > $(TOP_RESULTS)/5_5_flat_swaps.txt || [ $$? = 1 ]
	FLAT_ECO_SWAPS=$(TOP_RESULTS)/5_5_flat_swaps.txt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/top_flat_eco_apply.tcl RUN_LOG_NAME_STEM=5_5_flat_apply
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash $(TOP_STAMPS)/eco.done
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done

# floorplan and scan targets on the placed tile and on the placed top, or on the top's
# floorplan (FLOORPLAN_TOP_STAGE=floorplan), where the checks that need placement are not run
TOP_TILE_SETTING = $(MAKE) --no-print-directory -C $(ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/mscg_tile/config.mk WORK_HOME=build/mscg_tile
FLOORPLAN_TOP_STAGE ?= place
FLOORPLAN_TOP_DB = $(TOP_RESULTS)/$(if $(filter floorplan,$(FLOORPLAN_TOP_STAGE)),2_floorplan,3_place).odb

.PHONY: check-floorplan
check-floorplan: top-$(FLOORPLAN_TOP_STAGE)
	TOP_DB=$(FLOORPLAN_TOP_DB) TOP_STAGE=$(FLOORPLAN_TOP_STAGE) \
	TILE_FLOORPLAN_DB=$(TOP_TILE_RESULTS)/2_1_floorplan.odb \
	TILE_DB=$(TOP_TILE_RESULTS)/3_place.odb \
	TOP_MAX_ROUTING_LAYER="$$($(TOP_ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')" \
	TILE_MAX_ROUTING_LAYER="$$($(TOP_TILE_SETTING) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p')" \
	timeout 900 openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl
