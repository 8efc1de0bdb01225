# Rows around the macros

# Cut the rows one row clear of every macro
# The SRAM grid's halo must hold no row, and the same ring keeps cells off the macro edges.
cut_rows -halo_width_x $::env(MACRO_KEEP_OUT) -halo_width_y $::env(MACRO_KEEP_OUT) -row_min_width 10
