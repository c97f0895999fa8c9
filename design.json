{
  "top": "sundress_tpd",
  "files": [
    "rtl/sundress_pkg.sv",
    "rtl/access_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/component_siso.sv",
    "rtl/cube_store.sv",
    "rtl/extrinsic_update.sv",
    "rtl/hamming_siso.sv",
    "rtl/input_buffer.sv",
    "rtl/parity_siso.sv",
    "rtl/register_ring.sv",
    "rtl/register_ring_core.sv",
    "rtl/register_ring_node.sv",
    "rtl/reset_sync.sv",
    "rtl/sequencer.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sundress_tpd.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sundress_tpd_tb",
    "files": [
      "tb/sundress_tpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pairs_in.hex",
      "tests/cases/pairs_out.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=midpair",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=both_resets +seed=6",
      "+test=reset_sweep +transfer=refresh",
      "+test=reset_sweep +transfer=clear",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sundress_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}