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

# ----------------------------------------------------------------------------
# Frozen layout of release 2.0
# ----------------------------------------------------------------------------
# The change is made of spare cells and wiring. M1 and the layers of the
# change (V1 to M4) are remade; the via layer inside the cells, M5 and above
# and their vias are held.
[frozen]
start  = "build/sre_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change on the routed top of release 2.0: spare cells are connected and no cell is added, removed, moved or resized"

# ----------------------------------------------------------------------------
# Targets of the change, derived in the specification, section 14
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"               # 7 nets of 2.0 that the change joins, 5 new
max = 12

[[goal]]
figure = "bench_discard_mask_mismatches"  # the DISCARD mask cases of the config run
max = 0
