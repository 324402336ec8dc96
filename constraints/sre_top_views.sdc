# ============================================================================
# sre_top_views.sdc: top functional constraints for its timing views
# ============================================================================

# The views are written without port drivers, because a view would
# otherwise carry the driver's delay into every arc.
set port_drivers 0
source [file join [file dirname [info script]] sre_top_func.sdc]
