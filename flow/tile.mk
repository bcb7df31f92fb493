# mscg_tile through OpenROAD-flow-scripts, run from the repository's root

TILE_WORK = build/mscg_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/mscg_tile/base

# The platform overwrites DONT_USE_CELLS from a design's config, so it is given here.
# DFFHQx4 has no scan twin, and the clock gates and scan flops are freed.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/mscg_tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-early tile-clean

tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

tile-global-place:
	$(TILE_FLOW) 3_3_place_gp

tile-place:
	$(TILE_FLOW) place

tile-early: tile-place
	signoff run signoff/mscg_tile.toml --early $(TILE_RESULTS)/3_place.odb

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects

# clock tree, routing, and the final database with its GDS and parasitics
.PHONY: tile-cts tile-route tile-final
tile-cts: tile-place
	$(TILE_FLOW) cts

tile-route: tile-cts
	$(TILE_FLOW) route

tile-final: tile-route
	$(TILE_FLOW) finish

# Views of the routed tile for the top, one corner a session, since with several corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the top.
TILE_VIEW = $(TILE_FLOW) run RUN_SCRIPT=flow/scripts/tile_views.tcl VIEW_SDC=flow/constraints/mscg_tile_view.sdc

.PHONY: tile-views
tile-views: tile-final
	$(TILE_VIEW) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow
	$(TILE_VIEW) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast
	$(TILE_VIEW) CORNERS=typical RUN_LOG_NAME_STEM=7_views_typical

# views of the placed tile, which let the top start before the tile is routed
.PHONY: tile-abstract
tile-abstract: tile-place
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical
