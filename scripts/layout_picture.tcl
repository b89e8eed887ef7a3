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

# Display controls act only in the GUI, so the picture is drawn inside
# gui::show, which runs offscreen and returns. Signal wires, cells, SRAMs
# and blockages show; the supply grid and fill do not.
set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  save_image -resolution 4.0 $::env(PICTURE)
}
gui::show $picture false
