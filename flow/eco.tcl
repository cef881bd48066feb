# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
source flow/libs.tcl

read_db $build_dir/9_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Timing sees extracted wires only once they are read back as SPEF.
define_process_corner -ext_model_index 0 rules
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}
extract 10_eco_routed

proc slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

lassign [slacks] setup hold
puts [format "eco: routed setup %.2f ps, hold %.2f ps" $setup $hold]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A net whose pins change, or whose cells move, loses its wires and is
# routed again. Every other wire stays as the router left it.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getOrient]/[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

if {$setup < $eco_setup_margin || $hold < 0.0} {
  set before [net_pins]

  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set changed 0
  set after [net_pins]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets to route again"

  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  check_placement
} else {
  puts "eco: no timing repair"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router goes on from the wires that stand, which also closes markers
# that the first call left.
detailed_route -output_drc $build_dir/10_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/10_eco.odb
write_def $build_dir/10_eco.def

extract 10_eco
lassign [slacks] setup hold
puts [format "eco: final setup %.2f ps, hold %.2f ps" $setup $hold]
