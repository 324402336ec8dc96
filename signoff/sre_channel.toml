# ============================================================================
# sre_channel.toml: sign-off configuration of the channel partition
# ============================================================================

include = "signoff/sre_channel.limits.toml"
design  = "designs/sre_channel.json"

[files]
synth = "build/sre_channel/synth.v"
def   = "build/sre_channel/final.def"
gds   = "build/sre_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_channel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port, driven and loaded alike in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Tester timing in shift mode, half the scan period each way
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [5.0, 5.0]
output_ns = [0.0, 5.0]

# Lane window of 400 ps each side of the rising edge at the pin
[[timing.port]]
name     = "lane*_data*"
modes    = ["func"]
input_ns = [0.4, 4.6]
against  = "pin"

[[timing.port]]
name     = "lane*_valid"
modes    = ["func"]
input_ns = [0.4, 4.6]
against  = "pin"

[[timing.port]]
name     = "lane*_first"
modes    = ["func"]
input_ns = [0.4, 4.6]
against  = "pin"

[[timing.port]]
name     = "lane*_last"
modes    = ["func"]
input_ns = [0.4, 4.6]
against  = "pin"

[[timing.port]]
name      = "lane*_credit"
modes     = ["func"]
output_ns = [0.0, 2.0]
against   = "pin"

# Core ports: 40% of the period inside the partition, 60% at the top
[[timing.port]]
name       = "wr_*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "slot_*"
modes     = ["func"]
input_pct = [0, 60]

[[timing.port]]
name      = "cfg_seed*"
modes     = ["func"]
input_pct = [0, 60]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
