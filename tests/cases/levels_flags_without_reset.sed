# The levels link's first, last and color-space flags keep their value through the core reset
s/{lvl_ycgco, lvl_last, lvl_first} <= 3'b000;/{lvl_ycgco, lvl_last, lvl_first} <= {lvl_ycgco, lvl_last, lvl_first};/
