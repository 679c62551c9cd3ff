{
  "top": "kerikeri_ilb",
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
    "rtl/ilb_link.sv",
    "rtl/ilb_sram_128x64.sv",
    "rtl/ilb_ingress_buffer.sv",
    "rtl/ilb_egress_buffer.sv",
    "rtl/ilb_selector.sv",
    "rtl/ilb_rsq_arbiter.sv",
    "rtl/ilb_resequencer.sv",
    "rtl/ilb_reg_port.sv",
    "rtl/ilb_registers.sv",
    "rtl/kerikeri_ilb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk_7",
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
      "port": "rx_clk_4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_8",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_9",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_10",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_11",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_12",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_13",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_14",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_15",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_16",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_17",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_18",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_19",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_20",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_21",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_22",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_23",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_24",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_25",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_26",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_27",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_28",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_29",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_30",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_31",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_7",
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
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_16",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_17",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_18",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_19",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_20",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_21",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_22",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_23",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_24",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_25",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_26",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_27",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_28",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_29",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_30",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_31",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerikeri_ilb_tb",
    "files": [
      "tb/kerikeri_ilb_tb_pkg.sv",
      "tb/kerikeri_ilb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeregfile_128x64",
    "ilb_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kerikeri_ilb/setup.tcl",
    "sdc": [
      "constraints/kerikeri_ilb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
