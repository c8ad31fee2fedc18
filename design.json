{
  "top": "tdf",
  "files": [
    "rtl/tdf_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/doorbell_intake.sv",
    "rtl/context_pipe.sv",
    "rtl/fetch_scheduler.sv",
    "rtl/block_allocator.sv",
    "rtl/link_store.sv",
    "rtl/read_tracker.sv",
    "rtl/fill_unit.sv",
    "rtl/pool_store.sv",
    "rtl/chainer.sv",
    "rtl/queue_status.sv",
    "rtl/ring_bridge.sv",
    "rtl/register_ring.sv",
    "rtl/tdf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdf_tb",
    "files": [
      "tb/tdf_tb_pkg.sv",
      "tb/axi_read_slave.sv",
      "tb/doorbell_driver.sv",
      "tb/lane_sink.sv",
      "tb/pick_driver.sv",
      "tb/ring_master.sv",
      "tb/tdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=ordering",
      "+test=errors",
      "+test=pool",
      "+test=tracker",
      "+test=queues",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tdf_model.py",
  "macros": [
    "fakeram7_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/tdf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA NIC 25G UDP protocol stack"
    ]
  }
}
