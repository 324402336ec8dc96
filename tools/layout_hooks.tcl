# ============================================================================
# layout_hooks.tcl: layout tool settings beyond OpenROAD's commands
# ============================================================================

# Repairs give no cure against coupling to wires over hardened blocks, to
# resets and to block inputs. No limit of the specification asks for one,
# and at the top it took over 20,000 buffers at global route. The setting is
# kept in the database, so the floorplan stage sets it for all later ones.
proc layout_tool_settings {} {
  set_signoff_parts -noise_cures 0
}
