# ============================================================================
# sre_top_1200.toml: sign-off of the top level, 1.2 GHz grade
# ============================================================================

include  = ["signoff/sre_top_1200.limits.toml", "signoff/sre_top_common.toml"]
design   = "designs/sre_top_1200.json"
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
vars = { SRE_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/sre_top_shift.sdc"]
vars = { SRE_GRADE = "1200" }

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

# The partition's run of the same grade gives its verdict and power
[[macro]]
name   = "sre_channel"
lef    = "build/sre_channel/abstract/sre_channel.lef"
gds    = "build/sre_channel/final.gds"
lib    = { slow = "build/sre_channel/abstract/sre_channel_SS.lib", fast = "build/sre_channel/abstract/sre_channel_FF.lib", typical = "build/sre_channel/abstract/sre_channel_TT.lib" }
report = "build/signoff/sre_channel_1200/report.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each bank is taken at the specified 6 mW: the figure below is added to its
# Liberty power in the workload run of this grade. Each partition counts
# with the power of its own run at this grade.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.59
