# ----------------------------------------------------------------------------
# image.tcl : pictures of the placed and routed block
# ----------------------------------------------------------------------------

# IMAGE_KIND is placed (cells and macros), routed (signal wiring) or
# congestion (estimated routing demand).
read_db $::env(IMAGE_ODB)
set kind [expr {[info exists ::env(IMAGE_KIND)] ? $::env(IMAGE_KIND) : "placed"}]

# save_image in a session without a window needs the area and width given
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The power grid hides the rest
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

switch -- $kind {
  placed {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  routed {
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  congestion {
    # RUDY, the wiring demand estimated from the placed nets' boxes; a
    # global route inside this session takes over 20 minutes
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
  }
  default {
    error "image.tcl: unknown IMAGE_KIND '$kind'"
  }
}

save_image -area $area -width 1200 $::env(IMAGE_PNG)
