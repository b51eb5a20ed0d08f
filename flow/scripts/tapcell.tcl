# Row cutting around macros

# IHP needs no taps. Cut the rows under each macro with a halo that keeps
# cells off its pin edge, so its pins can be reached.
cut_rows -halo_width_x $::env(MACRO_SIDE_HALO) -halo_width_y $::env(MACRO_PIN_HALO)
