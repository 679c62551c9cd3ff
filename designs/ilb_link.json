{
  "top": "ilb_link",
  "files": [
    "rtl/ilb_pkg.sv",
    "rtl/ilb_sync.sv",
    "rtl/ilb_reset_sync.sv",
    "rtl/ilb_crossing_reset.sv",
    "rtl/ilb_clock_mux.sv",
    "rtl/ilb_clock_gate.sv",
    "rtl/ilb_async_fifo.sv",
    "rtl/ilb_tx_staging.sv",
    "rtl/ilb_tx_framer.sv",
    "rtl/ilb_tx_serializer.sv",
    "rtl/ilb_tx.sv",
    "rtl/ilb_rx_lane.sv",
    "rtl/ilb_rx_deskew.sv",
    "rtl/ilb_rx_check.sv",
    "rtl/ilb_rx_queue.sv",
    "rtl/ilb_rx.sv",
    "rtl/ilb_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerikeri_ilb_tb",
    "files": [
      "rtl/ilb_sram_128x64.sv",
      "rtl/ilb_ingress_buffer.sv",
      "rtl/ilb_egress_buffer.sv",
      "rtl/ilb_selector.sv",
      "rtl/ilb_rsq_arbiter.sv",
      "rtl/ilb_resequencer.sv",
      "rtl/ilb_reg_port.sv",
      "rtl/ilb_registers.sv",
      "rtl/kerikeri_ilb.sv",
      "tb/kerikeri_ilb_tb_pkg.sv",
      "tb/kerikeri_ilb_tb.sv",
      "tb/models/fakeregfile_128x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_link_0",
    "plusargs": [
      "+test=workload",
      "+test=max_skew",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=tx_reset",
      "+test=rx_reset +verilator+rand+reset+2 +verilator+seed+4",
      "+test=tx_reset_idle",
      "+test=crc_error",
      "+test=backpressure",
      "+test=single_link",
      "+test=latency",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilb_link/setup.tcl",
    "sdc": [
      "constraints/ilb_link.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
