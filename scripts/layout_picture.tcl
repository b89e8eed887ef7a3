# ===========================================================================
# layout_picture.tcl : small picture of a placed or routed layout
# ===========================================================================

# openroad -exit scripts/layout_picture.tcl with DEF and PICTURE set in the
# environment; needs QT_QPA_PLATFORM=offscreen.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 4.0 $::env(PICTURE)
