# ============================================================================
# final.tcl  Final database, netlist, parasitics and reports
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
source flow/libs.tcl

read_db $build_dir/11_eco_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement

# M7 blockages along the side pins, from the route stage. The notch keeps
# its blockages on every layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [expr {round($side_pin_m7_strip * [$block getDbUnitsPerMicron])}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7" || [$box getDX] != $strip} {
    continue
  }
  if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 2} {
  error "final: $removed M7 blockages along the side pins, not 2"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
foreach corner $corners {
  puts "final: corner $corner"
  puts [format "worst slack max %.2f" [sta::worst_slack -max -corner $corner]]
  puts [format "worst slack min %.2f" [sta::worst_slack -min -corner $corner]]
}
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
