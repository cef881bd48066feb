# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
set corner_modes 1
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
read_constraints $eco_sdc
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

# Setup slack on extracted wires below which the routed database is
# repaired. Hold is repaired below the flow's hold margin.
set eco_setup_margin 5
if {$eco_mode eq "shift"} {
  set setup $eco_setup_margin
}

# Ends short of the hold margin on extracted wires
# Estimates on global routes can give a net far more wire delay than its
# routed wire has, 49 ps against 24 ps on one memory input in run 21, so
# hold repair on them passes such an end. Each instance pin that ends a path
# under the margin on extracted wires is listed here and gets a delay cell of
# its own before repair, provided its setup slack can pay for the cell.
set eco_end_cell        HB1xp67_ASAP7_75t_R
set eco_end_setup_floor 50
set short_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {[get_property $pin is_port] || ([dict exists $short_ends $name] && [lindex [dict get $short_ends $name] 1] <= $slack)} {
    continue
  }
  dict set short_ends $name [list $pin $slack]
}
dict for {name entry} $short_ends {
  lassign $entry pin slack
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $eco_end_setup_floor} {
    puts [format "eco: %s left to repair, hold slack %.2f ps, setup slack %.2f ps" $name $slack $setup_slack]
    dict unset short_ends $name
  }
}
puts "eco: [dict size $short_ends] ends under the hold margin on extracted wires"

# Slews on extracted wires run up to 10% over the estimates that placement
# repaired against. Case analysis hides the scan enable tree from the slew
# checks, so it is lifted while slews are counted and repaired.
set eco_slew_margin 15
set scan_enable_case [dict get {func 0 shift 1} $eco_mode]
proc scan_enable_case {value} {
  foreach corner [lreverse $::corners] {
    set_mode $corner
    if {$value eq "off"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
  }
}
scan_enable_case off
set slew_violations [sta::max_slew_violation_count]
scan_enable_case $scan_enable_case
puts "eco: $slew_violations pins over their slew limit"

if {$setup < $eco_setup_margin || $hold < $hold_margin || $slew_violations > 0} {
  set before [net_pins]

  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  scan_enable_case off
  repair_design -slew_margin $eco_slew_margin
  scan_enable_case $scan_enable_case
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  dict for {name entry} $short_ends {
    lassign $entry pin slack
    set cell [insert_buffer -load_pins $pin -buffer_cell $eco_end_cell -buffer_name hold -net_name hold_net]
    puts [format "eco: %s before %s, hold slack %.2f ps" [get_full_name $cell] $name $slack]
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
