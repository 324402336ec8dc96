# ============================================================================
# sre_channel.toml: sign-off of the channel partition, 1.0625 GHz grade
# ============================================================================

include = ["signoff/sre_channel.limits.toml", "signoff/sre_channel_common.toml"]
design  = "designs/sre_channel.json"

[files]
synth = "build/sre_channel/synth/netlist.v"
def   = "build/sre_channel/final.def"
gds   = "build/sre_channel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_channel_func.sdc"]
vars = { SRE_GRADE = "1062" }

[[mode]]
name = "shift"
sdc  = ["constraints/sre_channel_shift.sdc"]
vars = { SRE_GRADE = "1062" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each FIFO macro is taken at the specified 2 mW: the figure below is added
# to its Liberty power in the workload run of this grade.
[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 0.844
