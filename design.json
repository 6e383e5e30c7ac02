{
  "top": "karaj_cce",
  "files": [
    "rtl/karaj_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_pipeline.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/time_base.sv",
    "rtl/config_registers.sv",
    "rtl/control_receiver.sv",
    "rtl/control_transmitter.sv",
    "rtl/grant_issuer.sv",
    "rtl/descriptor_store.sv",
    "rtl/descriptor_intake.sv",
    "rtl/queue_state.sv",
    "rtl/reservation_unit.sv",
    "rtl/class_window.sv",
    "rtl/transmit_arbiter.sv",
    "rtl/retransmit_tracker.sv",
    "rtl/dispatch_core.sv",
    "rtl/receive_bus_pipeline.sv",
    "rtl/karaj_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "karaj_cce_tb",
    "files": [
      "tb/karaj_cce_tb_pkg.sv",
      "tb/rx_bus_model.sv",
      "tb/karaj_cce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grant_window",
      "+test=chunking",
      "+test=replay",
      "+test=credits",
      "+test=resets",
      "+test=fill +seed=25",
      "+test=fill +seed=1",
      "+test=fill +seed=6",
      "+test=limits",
      "+test=scan_clocks",
      "+test=long_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "N. Jiang, D. U. Becker, G. Michelogiannakis and W. J. Dally, Network Congestion Avoidance Through Speculative Reservation, Section 3"
    ]
  }
}
