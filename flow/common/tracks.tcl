# The platform's own tracks miss the cell grid. These follow the site width
# (0.48) across and a ninth of the row (0.42) upward on every routing layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
