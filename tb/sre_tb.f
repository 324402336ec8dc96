// ============================================================================
// sre_tb.f: source list of the top-level testbench
// ============================================================================
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
macros/fakeram_256x128.v
macros/fakeregfile_64x64.v
rtl/sre_sync.sv
rtl/sre_reset_sync.sv
rtl/sre_clock_gate.sv
rtl/sre_clock_mux.sv
rtl/sre_lane_fifo_ram.sv
rtl/sre_crc32.sv
rtl/sre_descrambler.sv
rtl/sre_lane_write.sv
rtl/sre_lane_read.sv
rtl/sre_lane_fragment.sv
rtl/sre_lane.sv
rtl/sre_stage_queue.sv
rtl/sre_channel.sv
rtl/sre_bank_ram.sv
rtl/sre_bank_slice.sv
rtl/sre_channel_port.sv
rtl/sre_source_queue.sv
rtl/sre_allocator.sv
rtl/sre_read_scheduler.sv
rtl/sre_scoreboard.sv
rtl/sre_rebuild.sv
rtl/sre_command.sv
rtl/sre_status_queue.sv
rtl/sre_drain.sv
rtl/sre_top.sv
model/sre_model_pkg.sv
tb/sre_tb_pkg.sv
tb/sre_tb.sv
