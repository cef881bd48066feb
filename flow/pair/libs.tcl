# ============================================================================
# libs.tcl  Kit views and the block's views for a harness stage
# ============================================================================

# Stages name their corners in $corners before sourcing this file.

source flow/libs.tcl

read_lef $block_lef
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${view_stem}_[dict get $corner_files $corner].lib
}
