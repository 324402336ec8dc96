# ============================================================================
# sre_top.toml: sign-off configuration of the top level
# ============================================================================

include  = ["signoff/sre_top.limits.toml", "signoff/sre_top_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/sre_top/synth/netlist.v"
def   = "build/sre_top/final.def"
gds   = "build/sre_top/final.gds"

