# ----------------------------------------------------------------------------
# image.tcl : picture of the placed block
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_ODB)

# Cells, macros and pins, without the power grid
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# save_image in a session without a window needs the area and width given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

save_image -area $area -width 1200 $::env(IMAGE_PNG)
