# ===========================================================================
# outline.tcl: die outline settings shared by both levels
# ===========================================================================

# The top die is the branch row plus these margins, and its height is a
# quarter of its width. The branch takes its shape from them, so that the
# south strip of the top is exactly south_strip_min high.
set die_aspect      4.0

# The west column carries the buses of all four branches down into the
# strip. At 150 um its lower end overflowed on Metal2.
set west_column     200.0
set branch_channel  40.0
set east_margin     30.0
set north_margin    50.0
set south_strip_min 200.0
