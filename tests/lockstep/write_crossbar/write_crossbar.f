// ============================================================================
// write_crossbar.f: source list of the write crossbar lockstep bench
// ============================================================================
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sre_clock_gate.sv
rtl/sre_allocator.sv
rtl/sre_source_queue.sv
tests/lockstep/write_crossbar/sre_allocator_r21.sv
tests/lockstep/write_crossbar/sre_source_queue_r21.sv
tests/lockstep/write_crossbar/write_crossbar_lockstep_tb.sv
