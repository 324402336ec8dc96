# ============================================================================
# sre_channel_views.sdc: partition constraints for its timing views
# ============================================================================

# The views are written from the layout constraints without port drivers,
# because a view would otherwise carry the driver's delay into every arc.
set port_drivers 0
source [file join [file dirname [info script]] sre_channel_flow.sdc]
