# ----------------------------------------------------------------------------
# congestion_picture.tcl   Placement under its estimated routing demand
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/read_views.tcl
read_def $::env(PICTURE_DEF)

# Cells and macros under the estimated routing demand (RUDY)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -width 1600 $::env(PICTURE_PNG)
exit
