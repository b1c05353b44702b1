# PARTITION OUTLINES
# Heights sit on the 8.64 um grid (32 rows, 135 M6 tracks), widths on 0.432 um (sites and M5
# tracks). The widths come from the placed cell areas, as derived in the floorplan sizes record.
set slice_width 174.528
set slice_height 155.52
set split_width 82.08
set split_height 319.68
set core_margin 0.54

# DIE
set die_width 476.82
set die_height 338.31
set strip_width 15.012

# PARTITION ORIGINS
set split_origin {7.344 8.64}
set slice_origins {
  u_slice0 {97.2 8.64}
  u_slice1 {279.504 8.64}
  u_slice2 {97.2 172.8}
  u_slice3 {279.504 172.8}
}

# RESERVED M6 TRACKS
# Over a slice, M6 tracks 0, 3, 6 ... from the slice origin belong to the top.
set m6_offset 0.016
set m6_pitch 0.064
set m6_reserve_every 3
