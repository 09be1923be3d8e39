# =============================================================================
# eco1_image.tcl : picture of the partition with the ECO's cells marked
# =============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/eco1_image.tcl
# with DB, CELLS (the ECO's list of new cells) and IMAGE set. The picture is
# drawn inside the GUI's event loop, because save_image outside it writes
# nothing.

read_db $::env(DB)

set handle [open $::env(CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set highlights {}
foreach name $names {
  append highlights "gui::highlight_inst {$name} 0\n"
}

gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  $highlights
  save_image -width 1000 $::env(IMAGE)
" false
