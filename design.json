{
  "top": "eure_mmt",
  "files": [
    "rtl/eure_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_road.sv",
    "rtl/sram_const.sv",
    "rtl/lane_rx.sv",
    "rtl/hit_fifo.sv",
    "rtl/hit_mapper.sv",
    "rtl/bank_queue.sv",
    "rtl/road_xbar.sv",
    "rtl/road_scrubber.sv",
    "rtl/window_test.sv",
    "rtl/issue_select.sv",
    "rtl/road_bank.sv",
    "rtl/road_arbiter.sv",
    "rtl/cand_collect.sv",
    "rtl/track_fitter.sv",
    "rtl/ring_node.sv",
    "rtl/csr_core.sv",
    "rtl/eure_mmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eure_tb",
    "files": [
      "tb/eure_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=window",
      "+test=wrap",
      "+test=admission",
      "+test=scrub",
      "+test=resets",
      "+test=ring",
      "+test=wrap_stalled_bank",
      "+test=admit_stalled_bank",
      "+test=stall_neighbours"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eure_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}