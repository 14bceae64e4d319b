{
  "top": "cpe_top",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_beat_queue.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_combiner.sv",
    "rtl/cpe_combiner_align.sv",
    "rtl/cpe_combiner_buffer.sv",
    "rtl/cpe_combiner_egress.sv",
    "rtl/cpe_combiner_pack.sv",
    "rtl/cpe_combiner_records.sv",
    "rtl/cpe_combiner_rowid.sv",
    "rtl/cpe_combiner_sequencer.sv",
    "rtl/cpe_ingress_reg.sv",
    "rtl/cpe_lane.sv",
    "rtl/cpe_lane_builder.sv",
    "rtl/cpe_lane_decoder.sv",
    "rtl/cpe_lane_extract.sv",
    "rtl/cpe_lane_link.sv",
    "rtl/cpe_lane_lookup.sv",
    "rtl/cpe_link_station.sv",
    "rtl/cpe_parser.sv",
    "rtl/cpe_reg_core.sv",
    "rtl/cpe_reg_file.sv",
    "rtl/cpe_reg_port.sv",
    "rtl/cpe_regfile_128x64.sv",
    "rtl/cpe_reset_sync.sv",
    "rtl/cpe_skid.sv",
    "rtl/cpe_sram_256x64.sv",
    "rtl/cpe_sync2.sv",
    "rtl/cpe_top.sv",
    "rtl/cpe_width_conv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpe_tb",
    "files": [
      "tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors",
      "+test=review",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "cpe_lane",
    "cpe_combiner"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpe_top/config.mk",
    "sdc": [
      "constraints/cpe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
