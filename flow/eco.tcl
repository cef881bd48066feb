# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
source flow/libs.tcl

# The stage runs once a mode. Functional timing is repaired first, then hold
# in shift mode, where the tester clocks both domains together and paths
# between them are timed.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_input  [dict get {func 9_route shift 10_eco} $eco_mode]
set eco_output [dict get {func 10_eco shift 11_eco_shift} $eco_mode]
set eco_sdc    [dict get [list func $sdc_func shift $sdc_shift] $eco_mode]

read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_sdc $eco_sdc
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
extract ${eco_output}_routed

proc slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

lassign [slacks] setup hold
puts [format "eco: %s mode, routed setup %.2f ps, hold %.2f ps" $eco_mode $setup $hold]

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

# Slack on extracted wires below which the routed database is repaired. The
# hold figure keeps the 4 to 6 ps that flat timing of the pair loses inside
# a copy.
set eco_setup_margin 5
set eco_hold_margin  6
if {$eco_mode eq "shift"} {
  set setup $eco_setup_margin
}

# Slews on extracted wires run up to 10% over the estimates that placement
# repaired against. Case analysis hides the scan enable tree from the slew
# checks, so it is lifted while slews are counted and repaired.
set eco_slew_margin 15
set scan_enable_case [dict get {func 0 shift 1} $eco_mode]
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set_case_analysis $scan_enable_case [get_ports scan_en]
puts "eco: $slew_violations pins over their slew limit"

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slew_violations > 0} {
  set before [net_pins]

  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis $scan_enable_case [get_ports scan_en]
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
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
detailed_route -output_drc $build_dir/${eco_output}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def

extract $eco_output
lassign [slacks] setup hold
puts [format "eco: final setup %.2f ps, hold %.2f ps" $setup $hold]
