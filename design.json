{
  "top": "dmr_node",
  "files": [
    "rtl/dmr_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_xbar.sv",
    "rtl/clock_gate.sv",
    "rtl/dma_data_reg.sv",
    "rtl/dma_desc_queue.sv",
    "rtl/dma_engine.sv",
    "rtl/dma_fifo.sv",
    "rtl/dma_rx.sv",
    "rtl/dma_status_queue.sv",
    "rtl/dma_tx.sv",
    "rtl/flit_fifo.sv",
    "rtl/proc_port.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/router.sv",
    "rtl/router_arbiter.sv",
    "rtl/router_input.sv",
    "rtl/router_output.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/dmr_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmr_node_tb",
    "files": [
      "tb/dmr_bench_pkg.sv",
      "tb/dmr_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random_1.hex",
      "tests/cases/random_2.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=persistent",
      "+test=dma",
      "+test=links",
      "+test=banks",
      "+test=registers",
      "+test=saturate",
      "+test=ring_window",
      "+test=random +case=tests/cases/random_1.hex",
      "+test=random +case=tests/cases/random_2.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
