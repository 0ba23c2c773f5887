# The kit has no tap cells. Rows stop one micron short of every block, so that no
# Metal1 rail lies on a macro's own Metal1 at its pin edge.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0
