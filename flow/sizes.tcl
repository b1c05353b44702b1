# PARTITION OUTLINES
# Heights sit on the 8.64 um grid (32 rows, 135 M6 tracks), widths on 0.432 um (sites and M5 tracks).
set slice_width 165.888
set slice_height 146.88
set split_width 61.776
set split_height 302.4
set core_margin 0.54

# DIE
set die_width 439.236
set die_height 313.74
set strip_width 15.012

# PARTITION ORIGINS
set split_origin {7.344 8.64}
set slice_origins {
  u_slice0 {76.896 8.64}
  u_slice1 {250.56 8.64}
  u_slice2 {76.896 164.16}
  u_slice3 {250.56 164.16}
}

# RESERVED M6 TRACKS
# Over a slice, M6 tracks 0, 3, 6 ... from the slice origin belong to the top.
set m6_offset 0.016
set m6_pitch 0.064
set m6_reserve_every 3
