# ============================================================================
# sre_top_eco.toml: sign-off configuration of the top of release 1.1
# ============================================================================

include  = ["signoff/sre_top.limits.toml", "signoff/sre_top_common.toml"]
design   = "build/eco/event_mask/src/design.json"
patience = 3

[files]
synth = "build/eco/event_mask/sre_top/synth/netlist.v"
def   = "build/eco/event_mask/sre_top/final.def"
gds   = "build/eco/event_mask/sre_top/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout of release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/sre_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed top of release 1.0: new cells go into free sites and no placed cell moves"

# ----------------------------------------------------------------------------
# Targets of the ECO, derived in the specification, section 11.5
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"                 # 31 cells of the change, 10 repair buffers
max = 41

[[goal]]
figure = "nets_rerouted"               # 65 touched nets and one neighbour each
max = 130

[[goal]]
figure = "bench_unmasked_events_lost"  # HDR_TAG and CMD_REJECT lost in the masked burst
max = 0
