# Rows around the macros
# Rows stop one halo short of every macro, and the pieces narrower than FLOORPLAN_MIN_ROW are removed,
# so no sliver is left between banks. IHP needs no tap or end cap.
cut_rows -halo_width_x $::env(FLOORPLAN_MACRO_HALO) -halo_width_y $::env(FLOORPLAN_MACRO_HALO) \
  -row_min_width $::env(FLOORPLAN_MIN_ROW)
