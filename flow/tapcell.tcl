# ROWS
# The kit has no tap or end cells. Rows are cut around every macro with the halo of the macro plan.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
