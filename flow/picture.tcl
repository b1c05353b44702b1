set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "hanover_bin"} {
  foreach partition {hnb_split hnb_slice} {
    read_lef $results/../$partition/$partition.lef
  }
}
read_def $results/6_place.def

# Supply wires hide the cells at this scale, so they are left out.
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/${level}_place.png
