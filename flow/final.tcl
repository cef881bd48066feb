# ============================================================================
# final.tcl  Final database, netlist, parasitics and reports
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
set corner_modes 1
source flow/libs.tcl

read_db $build_dir/11_eco_shift.odb
set ::clock_tree_built 1
tee -variable sdc_messages [list read_constraints $sdc_func]
set_propagated_clock [all_clocks]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check below ends in a line "final: count NAME N" for the CI gate,
# which fails on a count that the pending list does not hold.
set block [ord::get_db_block]

# Constraints that match nothing. The constraints are read once for each
# corner, so a warning is counted once, however often it was given.
set unmatched [lsort -unique [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $sdc_messages]]
foreach message $unmatched {
  puts "final: unmatched $message"
}
puts "final: count unmatched_constraints [llength $unmatched]"

# Illegal macros, as the placement check names them, or unplaced or off the die
global_connect
set placement_failed [catch {check_placement -verbose} placement_error]
set illegal {}
set illegal_cells 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] ne "DPL"} {
    continue
  }
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      foreach source [$marker getSources] {
        if {[catch {$source getMaster} master]} {
          continue
        }
        if {[$master isBlock]} {
          dict set illegal [$source getName] [$kind getName]
        } else {
          incr illegal_cells
        }
      }
    }
  }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    dict set illegal [$inst getName] unplaced
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    dict set illegal [$inst getName] outside_die
  }
}
dict for {name reason} $illegal {
  puts "final: illegal macro $name ($reason)"
}
puts "final: count illegal_macros [dict size $illegal]"
if {$placement_failed && ($illegal_cells > 0 || [dict size $illegal] == 0)} {
  error "final: placement check failed on standard cells: $placement_error"
}

# Supply pins of every instance without a net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "final: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "final: count unconnected_supplies $unconnected"

# Signal nets of two or more pins without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "final: unrouted net [$net getName]"
    }
  }
}
puts "final: count unrouted_nets $unrouted"

# Endpoints that no constraint times, in the mode of each corner
set unconstrained {}
foreach corner $corners {
  set_mode $corner
  tee -variable setup_messages {check_setup -unconstrained_endpoints -verbose}
  set count 0
  set names {}
  foreach line [split $setup_messages "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $line -> count]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne "" && ![regexp {^\[(?:INFO|WARNING) } $line]} {
      error "final: unread line of the endpoint check: $line"
    }
  }
  if {[llength $names] != $count} {
    error "final: the endpoint check gives $count endpoints and names [llength $names]"
  }
  lappend unconstrained {*}$names
}
set_mode [lindex $corners 0]
set unconstrained [lsort -unique $unconstrained]
foreach name $unconstrained {
  puts "final: unconstrained $name"
}
puts "final: count unconstrained_endpoints [llength $unconstrained]"

# M7 blockages along the side pins, from the route stage. The notch keeps
# its blockages on every layer.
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
