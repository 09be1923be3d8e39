# ============================================================================
# bf_top.f : RTL files of the top, without the partition
# ============================================================================
rtl/bf_clock_mux.sv
rtl/bf_clock_gate.sv
rtl/bf_reset_sync.sv
rtl/bf_sync.sv
rtl/bf_stream_in.sv
rtl/bf_cfg_decoder.sv
rtl/bf_schedule.sv
rtl/bf_symbol_timer.sv
rtl/bf_broadcast.sv
rtl/bf_sram_256x64.sv
rtl/bf_weight_store.sv
rtl/bf_status.sv
rtl/bf_top.sv
