{
  "top": "shimmy_csi",
  "files": [
    "rtl/csi_sram_256x128.v",
    "rtl/csi_clock_gate.v",
    "rtl/csi_sync.v",
    "rtl/csi_reset_sync.v",
    "rtl/csi_full_adder.v",
    "rtl/csi_counter_5_3.v",
    "rtl/csi_booth_tree.v",
    "rtl/csi_lane.v",
    "rtl/csi_search.v",
    "rtl/csi_snapshot_store.v",
    "rtl/csi_beam_buffer.v",
    "rtl/csi_coef_cube.v",
    "rtl/csi_ingest.v",
    "rtl/csi_combiner.v",
    "rtl/csi_sequencer.v",
    "rtl/csi_quantizer.v",
    "rtl/csi_packer.v",
    "rtl/csi_ahb_slave.v",
    "rtl/csi_cdc_bridge.v",
    "rtl/csi_regfile.v",
    "rtl/shimmy_csi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shimmy_csi_tb",
    "files": [
      "tb/shimmy_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=extremes +part=1",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_sweep +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "report_cycles_per_instance_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "R. Marimuthu et al., Design and Analysis of Multiplier Using Approximate 15-4 Compressor, IEEE Access, 2017, Sections III and IV"
    ]
  }
}
