# =============================================================================
# layout_image.tcl : picture of a placed or routed database
# =============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
# with DB and IMAGE set. The picture is drawn inside the GUI's event loop,
# because save_image outside it writes nothing.

read_db $::env(DB)

set image $::env(IMAGE)
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -width 1400 $image
" false
