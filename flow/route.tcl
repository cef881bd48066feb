# ============================================================================
# route.tcl  Global routing, repair on routes and detailed routing
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
set corner_modes 1
source flow/libs.tcl

read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# M7 along the side pins
# ----------------------------------------------------------------------------

# The top reaches each west and east pin from M7, through a V6 cut onto the
# pin and an M7 wire along the edge. An M7 wire of the block there would shut
# the pin in (DRT-0073 in the harness), so M7 is blocked in a strip along each
# edge over the pin column. The final stage removes these blockages, which
# only steer the router, before the abstract is written.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set strip [expr {round($side_pin_m7_strip * $dbu)}]
set margin [expr {round($side_pin_m7_margin * $dbu)}]
foreach side {west east} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer_horizontal} {
          continue
        }
        if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
          continue
        }
        if {$low eq "" || [$box yMin] < $low} {
          set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
          set high [$box yMax]
        }
      }
    }
  }
  if {$low eq ""} {
    error "route: no $pin_layer_horizontal pin on the $side edge"
  }
  set x0 [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $strip}]
  set y0 [expr {max([$die yMin], $low - $margin)}]
  set y1 [expr {min([$die yMax], $high + $margin)}]
  odb::dbObstruction_create $block $m7 $x0 $y0 [expr {$x0 + $strip}] $y1
  puts [format "route: M7 blocked along the %s pins, y %.3f to %.3f um" $side [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/8_route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Wires now have their layers and detours. New and resized cells are
# legalized, and only their nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/8_route_congestion_repair.rpt

estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Filler and decap cells
# ----------------------------------------------------------------------------

# Every row is filled before detailed routing, since cells added after it
# can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement

write_db $build_dir/8_groute.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so no diodes are placed.
set_thread_count $threads
detailed_route -output_drc $build_dir/9_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
