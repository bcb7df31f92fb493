export DESIGN_NAME = yapok_mscg
export DESIGN_NICKNAME = yapok_mscg
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

# hardened tile, from its abstract
TOP_TILE_RESULTS ?= $(TOP_ROOT)/build/mscg_tile/results/asap7/mscg_tile/base
TOP_TILE_LEF ?= $(TOP_TILE_RESULTS)/mscg_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_RESULTS)/mscg_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_RESULTS)/mscg_tile_fast.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
TOP_FIFO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_FIFO_LIB) $(TOP_TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_FIFO_LIB) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FIFO_LIB) $(TOP_TILE_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TOP_TILE_RESULTS)/6_final.gds
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_rc.tcl

# synthesis, with the tile's script: clock gates, every module kept, no ABC
export SYNTH_HDL_FRONTEND = slang
# The tile is read from its Liberty view alone, since the frontend would give the black box its
# local parameters.
export VERILOG_FILES ?= $(TOP_ROOT)/rtl/mscg_pkg.sv \
  $(filter-out %/mscg_pkg.sv %/mscg_tile.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(TOP_ROOT)/flow/constraints/yapok_mscg.sdc
# read again after the clock tree, when the flow has unset SDC_FILE
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(TOP_SCRIPTS)/synth.tcl

# floorplan: 12 um west strip, 4 columns of tiles with 12 um channels, 12 um logic row, FIFO band
# The die follows from the sizes of the tile and the macro, so it is computed from their LEFs.
TOP_AREAS = $(shell tclsh $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_TILE_LEF) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef)
export DIE_AREA = $(wordlist 1,4,$(TOP_AREAS))
export CORE_AREA = $(wordlist 5,8,$(TOP_AREAS))
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/top_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# tiles, then FIFO macros, both placed by script
export PRE_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/top_tiles.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid up to M9
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# placement, timing driven
# The placer's congestion estimate counts the tiles' own layers as overflow and spent most of
# the placement on it, while global routing of the placed top found no overflow.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# the top's own scan chains, stitched by location within each clock
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan.tcl

# clock tree
# The FIFO macros' clock pins leave the clock nets while the tree is built and join the register
# tree afterwards. Repair waits for the constraints that count from the built tree.
# core_clk's sinks hang on zone taps in the channels, the builder builds the trees below the taps
# (the zone script adds their nets to CTS_ARGS), and the trunk to the taps is built and balanced
# afterwards.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl
# SLVT clock buffers below the taps, like the trunk, keep core_clk's insertion delay under its limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -distance_between_buffers 60 -balance_levels \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
# At a margin of 15 ps the tile's flow read 7 ps more hold slack than sign-off did.
export HOLD_SLACK_MARGIN = 10
export MIN_CLK_ROUTING_LAYER = M4

# repair after global routing, with margins for the extraction that follows routing
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# The port registers keep their hold margin through the global-route repair, and the long bus
# wires and wide combs, which extraction reads up to twice as slow as the estimate, get a slew
# target of half the limit after it (the scripts give the figures).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_grt_post.tcl

# routing and final reports
export SKIP_REPORT_METRICS = 1
