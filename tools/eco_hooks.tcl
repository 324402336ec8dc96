# ============================================================================
# eco_hooks.tcl: layout tool commands of the ECO stage
# ============================================================================

# Routing layers of named nets; pin access may leave them
proc route_nets_on_layers {names layers} {
  set_net_routing -layers $layers $names
}

# Markers left by the router mended; returns the count left
proc mend_route_markers {} {
  return [finish_route]
}

# Opens, dead ends and rings of the wiring; returns the count
proc count_wiring_faults {} {
  return [check_wiring]
}
