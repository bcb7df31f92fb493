{
  "top": "yapok_mscg",
  "files": [
    "rtl/mscg_pkg.sv",
    "rtl/mscg_booth_encoder.sv",
    "rtl/mscg_channel.sv",
    "rtl/mscg_clock_gate.sv",
    "rtl/mscg_coef.sv",
    "rtl/mscg_dadda_tree.sv",
    "rtl/mscg_fifo_in.sv",
    "rtl/mscg_fifo_out.sv",
    "rtl/mscg_fma.sv",
    "rtl/mscg_fma_align.sv",
    "rtl/mscg_fma_product.sv",
    "rtl/mscg_fma_round.sv",
    "rtl/mscg_hold.sv",
    "rtl/mscg_ingress.sv",
    "rtl/mscg_ingress_port.sv",
    "rtl/mscg_lza_predictor.sv",
    "rtl/mscg_prefix_adder.sv",
    "rtl/mscg_recip_seed.sv",
    "rtl/mscg_recursion.sv",
    "rtl/mscg_regfile.sv",
    "rtl/mscg_reset_sync.sv",
    "rtl/mscg_spine.sv",
    "rtl/mscg_status.sv",
    "rtl/mscg_status_port.sv",
    "rtl/mscg_sync.sv",
    "rtl/mscg_tile.sv",
    "rtl/mscg_update.sv",
    "rtl/yapok_mscg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yapok_mscg_tb",
    "files": [
      "tb/mscg_model_pkg.sv",
      "tb/yapok_mscg_tb_pkg.sv",
      "tb/yapok_mscg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cancel_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=bubbles",
      "+test=chunks",
      "+test=converge",
      "+test=arith",
      "+test=fma_corners",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=resets",
      "+test=status_stall",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mscg_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "mscg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yapok_mscg/config.mk",
    "sdc": [
      "flow/constraints/yapok_mscg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Framework-based Arithmetic Datapath Generation to Explore Parallel Binary Multipliers, Section II"
    ]
  }
}
