# ============================================================================
# sre_top.toml: sign-off configuration of the top level
# ============================================================================

include  = "signoff/sre_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/sre_top/synth/netlist.v"
def   = "build/sre_top/final.def"
gds   = "build/sre_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Every port, driven and loaded alike in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Tester timing in shift mode, half the scan period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [5.0, 5.0]
output_ns = [0.0, 5.0]

# A scan output has no receiver in functional mode
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "sre_channel"
lef  = "build/sre_channel/abstract/sre_channel.lef"
gds  = "build/sre_channel/final.gds"
lib  = { slow = "build/sre_channel/abstract/sre_channel_SS.lib", fast = "build/sre_channel/abstract/sre_channel_FF.lib", typical = "build/sre_channel/abstract/sre_channel_TT.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.release_stage", "u_core_reset_sync.clean_stage"]
modes  = ["func"]
reason = "asynchronous core reset into the top's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_command.cmd_ready", "u_drain.m_axis_tvalid", "u_status_queue.sts_valid"]
modes  = ["func"]
reason = "the stream handshake outputs clear at once through the release flop of the core reset synchronizer, so no transfer is offered in reset, and leave reset with the synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane*_rst_n"]
to     = ["u_channel*.core_rst_n", "u_channel*.lane*_rst_n"]
modes  = ["func"]
reason = "each partition synchronizes its own resets, which its own crossings check covers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lane*_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives each reset straight to its registers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each bank is taken at 6 mW. Its Liberty power at full load is about
# 3.1 mW (clock every core cycle 2.86, leakage 0.13, pins), so 2.9 mW is
# added. This rests on the typical-only model and is an estimate until the
# workload run gives the Liberty power. Each partition counts with its own
# run's power.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.9
