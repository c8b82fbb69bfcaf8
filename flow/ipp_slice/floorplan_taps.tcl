# Tap and end cells

source $::env(FLOORPLAN_DATA)

# Rows within the halo of a macro are cut, so no cell lands there
tapcell \
  -distance $::floorplan_tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::floorplan_macro_halo \
  -halo_width_y $::floorplan_macro_halo
