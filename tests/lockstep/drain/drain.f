// ============================================================================
// drain.f: source list of the drain lockstep bench
// ============================================================================
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sre_clock_gate.sv
rtl/sre_reset_sync.sv
rtl/sre_drain.sv
tests/lockstep/drain/sre_drain_r21.sv
tests/lockstep/drain/drain_lockstep_tb.sv
