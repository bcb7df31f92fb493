LAYOUT_TILE_DB ?= build/mscg_tile/results/asap7/mscg_tile/base/6_final.odb
LAYOUT_TOP_DB ?= build/yapok_mscg/results/asap7/yapok_mscg/base/6_final.odb
DROP_TILE_REPORT ?= build/signoff/mscg_tile/report.json
DROP_TOP_REPORT ?= build/signoff/yapok_mscg/report.json
GATE_TILE_NETLIST ?= build/mscg_tile/results/asap7/mscg_tile/base/1_2_yosys.v
GATE_TOP_NETLIST ?= build/yapok_mscg/results/asap7/yapok_mscg/base/1_2_yosys.v
GATE_TILE_LIB ?= build/mscg_tile/results/asap7/mscg_tile/base/mscg_tile_slow.lib
RESET_CONES_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: check-reset check-reset-cones check-layout-tile check-layout-top check-drop check-gate-enables

# four-state simulation from an unknown start through both resets
check-reset:
	scripts/reset_sim.sh tile
	scripts/reset_sim.sh top

# no reset reaches a register of the other clock, except the first flop of an mscg_sync
# The kit's clock gate and the FIFO macro are read from Liberty as black boxes, as in synthesis.
check-reset-cones:
	@command -v python3 > /dev/null || { echo "FAIL: python3 not found" >&2; exit 1; }
	scripts/reset_cones.py --domain core_rst_n:core_clk --domain fab_rst_n:fab_clk \
	  $(addprefix --liberty ,$(RESET_CONES_LIBS))

# SLVT share and utilization of each level, and the top's die shape and tile channels
check-layout-tile:
	LAYOUT_DB=$(LAYOUT_TILE_DB) timeout 900 openroad -no_init -exit scripts/check_layout.tcl

check-layout-top:
	LAYOUT_DB=$(LAYOUT_TOP_DB) timeout 900 openroad -no_init -exit scripts/check_layout.tcl

# static drop of both levels added per rail
check-drop:
	scripts/drop_sum.py $(DROP_TILE_REPORT) $(DROP_TOP_REPORT)

# no input port of either level reaches a clock gate's enable through logic
check-gate-enables:
	@command -v sta > /dev/null || { echo "sta not found" >&2; exit 1; }
	status=0; \
	GATE_DESIGN=mscg_tile GATE_NETLIST=$(GATE_TILE_NETLIST) \
	  timeout 900 sta -no_init -no_splash -exit scripts/check_gate_enables.tcl 2>&1 | grep -v '^Warning 1212' || status=1; \
	GATE_DESIGN=yapok_mscg GATE_NETLIST=$(GATE_TOP_NETLIST) \
	  GATE_MACRO_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(GATE_TILE_LIB)" \
	  timeout 900 sta -no_init -no_splash -exit scripts/check_gate_enables.tcl 2>&1 | grep -v '^Warning 1212' || status=1; \
	exit $$status
