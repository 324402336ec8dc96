// ============================================================================
// command.f: source list of the command lockstep bench
// ============================================================================
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sre_clock_gate.sv
rtl/sre_reset_sync.sv
rtl/sre_command.sv
tests/lockstep/command/sre_command_r21.sv
tests/lockstep/command/command_lockstep_tb.sv
