# Rows around the macros

# Cut rows under every macro and its halo
# The kit needs no well taps, so rows are only cut.
cut_rows -halo_width_x $::env(BCR_HALO) -halo_width_y $::env(BCR_HALO)
