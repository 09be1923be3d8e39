# ============================================================================
# bf_partition.f : RTL files of the partition
# ============================================================================
rtl/bf_clock_mux.sv
rtl/bf_reset_sync.sv
rtl/bf_sync.sv
rtl/bf_product_sequencer.sv
rtl/bf_ramp.sv
rtl/bf_cmac.sv
rtl/bf_round.sv
rtl/bf_async_fifo.sv
rtl/bf_partition.sv
