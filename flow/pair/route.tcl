# ============================================================================
# route.tcl  Routing of the harness's own nets, netlist and parasitics
# ============================================================================

source flow/pair/settings.tcl
set corners $place_corners
source flow/pair/libs.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set copy_master [[ord::get_db] findMaster $block_cell]

# ----------------------------------------------------------------------------
# Abutment nets
# ----------------------------------------------------------------------------

# The nets between the copies join a north pin of the south copy to the
# south pin of the north copy that touches it, and need no wire. Each is
# listed, and must have exactly those two pins.
set abutted {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set copies_on_net 0
  foreach iterm $iterms {
    if {[[$iterm getInst] getMaster] eq $copy_master} {
      incr copies_on_net
    }
  }
  if {$copies_on_net == 2} {
    lappend abutted [$net getName]
  }
}
puts "route: [llength $abutted] nets join the copies by abutment"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/final_congestion.rpt
detailed_route -output_drc $build_dir/final_drc.rpt

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

report_wire_length -net * -summary
