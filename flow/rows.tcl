# ==============================================================================
# rows.tcl                     Rows cut around the macros and their halos
# ==============================================================================

# IHP has no tap or endcap cells, so the halo is the only keep-out. Row
# pieces under 100 um (the column channels and side margins of tfm) are
# dropped, so those openings stay free for north-south wiring and need no
# supply strap of their own. The derivative's openings of 357 um keep their
# rows, and cells may stand there
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 100
