{
  "top": "alness_sib",
  "files": [
    "rtl/sib_sync.v",
    "rtl/sib_reset_sync.v",
    "rtl/sib_clock_gate.v",
    "rtl/sib_sram_512x64.v",
    "rtl/sib_sram_256x16.v",
    "rtl/sib_scale_lane.v",
    "rtl/sib_conceal.v",
    "rtl/sib_record_buffer.v",
    "rtl/sib_validity.v",
    "rtl/sib_writer.v",
    "rtl/sib_reader.v",
    "rtl/sib_fetch.v",
    "rtl/sib_motion_writer.v",
    "rtl/sib_ring_node.v",
    "rtl/alness_sib.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "alness_sib_tb",
    "files": [
      "tb/alness_sib_tb_pkg.sv",
      "tb/sib_tb_read_memory.sv",
      "tb/sib_tb_write_sink.sv",
      "tb/sib_tb_ring_master.sv",
      "tb/alness_sib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=pictures",
      "+test=skip",
      "+test=stress +seed=5",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sib_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/alness_sib_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
