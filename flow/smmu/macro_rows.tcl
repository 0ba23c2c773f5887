# macro rows from the north, each row's wrappers from west to east
# The tag macros take a row each. Rows are mirrored in pairs (R0 above MX), so
# that the pin edges of a pair face one band for the read registers, and each
# data row pairs the ways whose tags lie nearest.
set macro_rows {
    {R0 {u_stlb_tag3}}
    {MX {u_stlb_tag2}}
    {R0 {u_stlb_tag1}}
    {MX {u_stlb_tag0}}
    {R0 {u_stlb_data1 u_stlb_data0}}
    {MX {u_stlb_data3 u_stlb_data2}}
    {R0 {u_walk_cache_l2}}
    {MX {u_walk_cache_l1}}
    {R0 {u_stream_cache}}
}
