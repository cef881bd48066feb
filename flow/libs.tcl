# ============================================================================
# libs.tcl  Technology, cell and macro views for a stage
# ============================================================================

# Stages name their corners in $corners before sourcing this file.

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get $corner_files $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
  }

  # The macros have one typical view for every corner.
  foreach macro $macro_cells {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
