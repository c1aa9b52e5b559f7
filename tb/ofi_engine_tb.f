rtl/ofi_pkg.sv
rtl/ofi_sync.sv
rtl/ofi_reset_sync.sv
rtl/ofi_clock_gate.sv
rtl/ofi_reset_control.sv
rtl/ofi_frontend_skid.sv
rtl/ofi_frontend_divider.sv
rtl/ofi_frontend_multiplier.sv
rtl/ofi_frontend_microprice.sv
rtl/ofi_frontend_weighting.sv
rtl/ofi_frontend_weights.sv
rtl/ofi_frontend_lane.sv
rtl/ofi_frontend.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x256.sv
rtl/ofi_sram_state.sv
rtl/ofi_sram_stamp.sv
rtl/ofi_sram_decay.sv
rtl/ofi_bank_index.sv
rtl/ofi_bank_elapsed.sv
rtl/ofi_bank_booth_digits.sv
rtl/ofi_bank_booth_rows.sv
rtl/ofi_bank_csa_tree.sv
rtl/ofi_bank_sparse_register.sv
rtl/ofi_bank_horizon.sv
rtl/ofi_bank_decay_port.sv
rtl/ofi_bank.sv
rtl/ofi_ingress_skid.sv
rtl/ofi_bank_queue.sv
rtl/ofi_dispatcher.sv
rtl/ofi_crossbar.sv
rtl/ofi_band_stage.sv
rtl/ofi_status_counters.sv
rtl/ofi_ring_node.sv
rtl/ofi_config_bus.sv
rtl/ofi_engine.sv
tb/ofi_model_pkg.sv
tb/ofi_engine_tb.sv
