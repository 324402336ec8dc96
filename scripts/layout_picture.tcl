# ============================================================================
# layout_picture.tcl: PNG of a placed or routed DEF
# ============================================================================
# openroad -exit scripts/layout_picture.tcl, with PICTURE_LEFS, PICTURE_DEF,
# PICTURE_PNG and optionally PICTURE_RESOLUTION in the environment

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Blockages/*" visible true
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Microns a pixel; the documents take a picture about 1,100 pixels wide
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
