{
  "top": "ofi_engine",
  "files": [
    "rtl/ofi_pkg.sv",
    "rtl/ofi_clock_gate.sv",
    "rtl/ofi_sync.sv",
    "rtl/ofi_reset_sync.sv",
    "rtl/ofi_frontend.sv",
    "rtl/ofi_frontend_lane.sv",
    "rtl/ofi_frontend_skid.sv",
    "rtl/ofi_frontend_weighting.sv",
    "rtl/ofi_frontend_weights.sv",
    "rtl/ofi_frontend_divider.sv",
    "rtl/ofi_frontend_multiplier.sv",
    "rtl/ofi_frontend_microprice.sv",
    "rtl/ofi_bank.sv",
    "rtl/ofi_bank_elapsed.sv",
    "rtl/ofi_bank_index.sv",
    "rtl/ofi_bank_horizon.sv",
    "rtl/ofi_bank_booth_digits.sv",
    "rtl/ofi_bank_booth_rows.sv",
    "rtl/ofi_bank_csa_tree.sv",
    "rtl/ofi_bank_decay_port.sv",
    "rtl/ofi_bank_sparse_register.sv",
    "rtl/ofi_sram_state.sv",
    "rtl/ofi_sram_stamp.sv",
    "rtl/ofi_sram_decay.sv",
    "rtl/ofi_reset_control.sv",
    "rtl/ofi_ring_node.sv",
    "rtl/ofi_config_bus.sv",
    "rtl/ofi_status_counters.sv",
    "rtl/ofi_ingress_skid.sv",
    "rtl/ofi_bank_queue.sv",
    "rtl/ofi_dispatcher.sv",
    "rtl/ofi_crossbar.sv",
    "rtl/ofi_band_stage.sv",
    "rtl/ofi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofi_engine_tb",
    "files": [
      "tb/ofi_model_pkg.sv",
      "tb/ofi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=same_key",
      "+test=arith",
      "+test=crossed",
      "+test=reorder",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_in_access",
      "+test=ring_stream",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ofi_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "ofi_frontend",
    "ofi_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ofi_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
