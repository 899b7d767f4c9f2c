# ============================================================================
# corner_views.tcl  cell and macro views of one corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
source $platform/liberty_suppressions.tcl

# The kit holds two fast RVT views of the simple cells, and the older one
# is the flow's and sign-off's
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_*.lib]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$master.lib
}
