HANDOFF = build/handoff
HANDOFF_TILE ?= build/mscg_tile/results/asap7/mscg_tile/base
HANDOFF_TOP ?= build/yapok_mscg/results/asap7/yapok_mscg/base
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4

HANDOFF_FILES = $(foreach level,mscg_tile yapok_mscg, \
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# sessions through the flow's own setup, logged under build/handoff/work
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(HANDOFF_THREADS) run
HANDOFF_TILE_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=flow/mscg_tile/config.mk WORK_HOME=$(HANDOFF)/work/mscg_tile \
  HANDOFF_DB=$(HANDOFF_TILE)/6_final.odb

# The FIFO macro has a typical Liberty view only, which every corner reads.
HANDOFF_FIFO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_TOP_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=flow/yapok_mscg/config.mk WORK_HOME=$(HANDOFF)/work/yapok_mscg \
  HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(HANDOFF_FIFO_LIB) $(HANDOFF)/mscg_tile_slow.lib' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(HANDOFF_FIFO_LIB) $(HANDOFF)/mscg_tile_fast.lib' \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_FIFO_LIB) $(HANDOFF)/mscg_tile_typical.lib'

# layouts and scan-inserted netlists as the flow wrote them
$(HANDOFF)/mscg_tile.gds: $(HANDOFF_TILE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/yapok_mscg.gds: $(HANDOFF_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mscg_tile.v: $(HANDOFF_TILE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/yapok_mscg.v: $(HANDOFF_TOP)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# parasitics of every corner
$(addprefix $(HANDOFF)/mscg_tile_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(HANDOFF_TILE)/6_final.odb \
  flow/scripts/handoff_parasitics.tcl
	$(HANDOFF_TILE_RUN) RUN_SCRIPT=flow/scripts/handoff_parasitics.tcl RUN_LOG_NAME_STEM=parasitics \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS='$(HANDOFF_CORNERS)'

$(addprefix $(HANDOFF)/yapok_mscg_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(HANDOFF_TOP)/6_final.odb \
  flow/scripts/handoff_parasitics.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/scripts/handoff_parasitics.tcl RUN_LOG_NAME_STEM=parasitics \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS='$(HANDOFF_CORNERS)'

# The tile's view script reads the final database from the flow's results folder, so the final
# database and parasitics are linked into a results folder of the hand-off's own. The views that
# lie beside the tile's database may be those of the placed tile, which CI writes.
HANDOFF_TILE_WORK = $(HANDOFF)/work/mscg_tile/results/asap7/mscg_tile/base
HANDOFF_TILE_VIEW = $(HANDOFF_TILE_RUN) RUN_SCRIPT=flow/scripts/tile_views.tcl VIEW_SDC=flow/constraints/mscg_tile_view.sdc

$(addprefix $(HANDOFF)/mscg_tile,.lef $(addprefix _,$(addsuffix .lib,$(HANDOFF_CORNERS)))) &: \
  $(HANDOFF_TILE)/6_final.odb $(HANDOFF_TILE)/6_final.spef flow/scripts/tile_views.tcl flow/constraints/mscg_tile_view.sdc
	mkdir -p $(HANDOFF_TILE_WORK)
	ln -sf $(abspath $(HANDOFF_TILE)/6_final.odb) $(HANDOFF_TILE_WORK)/6_final.odb
	ln -sf $(abspath $(HANDOFF_TILE)/6_final.spef) $(HANDOFF_TILE_WORK)/6_final.spef
	rm -f $(HANDOFF_TILE_WORK)/mscg_tile.lef $(HANDOFF_TILE_WORK)/mscg_tile_*.lib
	$(HANDOFF_TILE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(HANDOFF_TILE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(HANDOFF_TILE_VIEW) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	cp $(HANDOFF_TILE_WORK)/mscg_tile.lef $(HANDOFF_TILE_WORK)/mscg_tile_*.lib $(HANDOFF)/

# The top's views are written one corner a session, on the tile's views of the same corner,
# because with several corners loaded the fast view takes the slow clock-to-output.
$(HANDOFF)/yapok_mscg_%.lib: $(HANDOFF)/yapok_mscg_%.spef $(HANDOFF)/mscg_tile_%.lib $(HANDOFF_TOP)/6_final.odb \
  flow/scripts/handoff_views.tcl flow/constraints/yapok_mscg_view.sdc
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  HANDOFF_VIEW_SDC=flow/constraints/yapok_mscg_view.sdc HANDOFF_SPEF=$< HANDOFF_LIB=$@

$(HANDOFF)/yapok_mscg.lef: $(HANDOFF_TOP)/6_final.odb flow/scripts/handoff_abstract.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract HANDOFF_LEF=$@

# constraints of each mode, resolved on the final database at the slow corner
$(HANDOFF)/mscg_tile_%.sdc: flow/constraints/mscg_tile_%.sdc $(HANDOFF)/mscg_tile_slow.spef \
  $(HANDOFF_TILE)/6_final.odb flow/scripts/handoff_sdc.tcl
	$(HANDOFF_TILE_RUN) RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* CORNERS=slow \
	  HANDOFF_MODE_SDC=$< HANDOFF_SPEF=$(HANDOFF)/mscg_tile_slow.spef HANDOFF_SDC=$@

$(HANDOFF)/yapok_mscg_%.sdc: flow/constraints/yapok_mscg_%.sdc $(HANDOFF)/yapok_mscg_slow.spef \
  $(HANDOFF)/mscg_tile_slow.lib $(HANDOFF_TOP)/6_final.odb flow/scripts/handoff_sdc.tcl
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* CORNERS=slow \
	  HANDOFF_MODE_SDC=$< HANDOFF_SPEF=$(HANDOFF)/yapok_mscg_slow.spef HANDOFF_SDC=$@

# file list with sizes and checksums, and the commit of the checkout that wrote it
# The figures that a recording sign-off run writes to runs/signoff.csv do not count as a change.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	{ echo "Yapok-MSCG hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)$$(git status --porcelain -- . ':!runs/signoff.csv' | grep -q . && echo ', with uncommitted changes')"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  cd $(HANDOFF); \
	  for file in $(notdir $^); do \
	    printf '%12d  %s  %s\n' "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -c1-64)" $$file; \
	  done; } > $@.new
	mv $@.new $@
	cat $@
