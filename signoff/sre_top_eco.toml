# ============================================================================
# sre_top_eco.toml: sign-off configuration of the top of release 2.1
# ============================================================================

include  = ["signoff/sre_top.limits.toml", "signoff/sre_top_common.toml"]
design   = "build/eco/discard_mask/src/design.json"
patience = 3

[files]
synth = "build/eco/discard_mask/sre_top/synth/netlist.v"
def   = "build/eco/discard_mask/sre_top/final.def"
gds   = "build/eco/discard_mask/sre_top/final.gds"

# Mismatches of the DISCARD mask cases
[[goal]]
figure = "bench_discard_mask_mismatches"
max    = 0
