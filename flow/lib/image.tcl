# ============================================================================
# image.tcl  Saving a picture of the whole die from the GUI
# ============================================================================

# Saves the die at the given width in pixels to PICTURE_FILE and ends the
# session.
proc save_die_image {width} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -width $width -area $area $::env(PICTURE_FILE)
  exit
}
