# rows stop a halo short of every memory, which keeps cells out of the halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
