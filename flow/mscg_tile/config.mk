export PLATFORM = asap7
export DESIGN_NAME = mscg_tile
export DESIGN_NICKNAME = mscg_tile

# synthesis
export VERILOG_FILES = rtl/mscg_pkg.sv \
  rtl/mscg_tile.sv \
  rtl/mscg_hold.sv \
  rtl/mscg_coef.sv \
  rtl/mscg_recursion.sv \
  rtl/mscg_update.sv \
  rtl/mscg_recip_seed.sv \
  rtl/mscg_fma.sv \
  rtl/mscg_fma_align.sv \
  rtl/mscg_fma_product.sv \
  rtl/mscg_fma_round.sv \
  rtl/mscg_booth_encoder.sv \
  rtl/mscg_dadda_tree.sv \
  rtl/mscg_prefix_adder.sv \
  rtl/mscg_lza_predictor.sv \
  rtl/mscg_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/constraints/mscg_tile.sdc
# read again after the clock tree, when the flow has unset SDC_FILE
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = flow/scripts/synth.tcl

# timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical views are written for sign-off's typical corner only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/scripts/wire_rc.tcl

# floorplan
# The scan flops are swapped in ahead of the floorplan, so the utilization counts them.
export PRE_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/scripts/tile_pdn.tcl

# The pins are placed with the floorplan, which makes the flow keep them in its own pin step.
export FOOTPRINT_TCL = flow/scripts/tile_pins.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# clock tree
# Repair waits for the constraints that count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export MIN_CLK_ROUTING_LAYER = M4

# routing and final reports
export SKIP_REPORT_METRICS = 1
export TILE_INPUT_MAX_TRANSITION = 300
