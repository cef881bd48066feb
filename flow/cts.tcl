# ============================================================================
# cts.tcl  Clock trees, feedthrough chains and repair after the tree
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
source flow/libs.tcl

read_db $build_dir/6_place.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Loads of a net, as instance pins that are not outputs
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The L's centroid, two thirds of whose area lies in the south half
set centroid [list [expr {5.0 * $die_width / 12.0}] [expr {5.0 * $die_height / 12.0}]]

# ----------------------------------------------------------------------------
# Macro clock pins set aside
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the clock nets now and are hung
# on leaves of the register trees once these stand.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {[null $net]} {
      continue
    }
    lappend macro_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

# ----------------------------------------------------------------------------
# Roots at the centroid
# ----------------------------------------------------------------------------

# The tree builder starts a tree at the driver of its net. A buffer at the
# L's centroid takes every load of the clock pin, so each tree grows from
# there and the pin drives one trunk to it.
foreach clock {core_clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  insert_buffer -net $port_net -buffer_cell $clock_root_buffer -location $centroid \
    -buffer_name ${clock}_root -net_name ${clock}_root_net
  puts "cts: $clock root buffer at the centroid"
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Macro clock pins on the register trees
# ----------------------------------------------------------------------------

# Leaf nets below a net, through the tree's buffers but through no clock
# gate, so a leaf carries the same clock as the net the macro had
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [net_loads $current] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {![null [$output getNet]]} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Clock arrival at the first register of a leaf
proc leaf_arrival {net} {
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# A macro clock pin loads as much as fifty flops, so each gets a buffer of
# its own beside it. That buffer hangs on the net one level above a leaf, and
# so arrives with the leaf's registers. The leaf is the one, among those
# driven from within macro_leaf_reach of the pin, whose registers are clocked
# closest to the mean of all leaves. The nearest leaf stands in where none is
# that close.
proc parent_net {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves_of {}
set arrival_of {}
foreach pin $macro_pins {
  lassign $pin iterm net
  set name [$net getName]
  if {[dict exists $leaves_of $name]} {
    continue
  }
  set leaves {}
  set sum 0.0
  foreach leaf [leaf_nets $net] {
    if {[null [parent_net $leaf]]} {
      continue
    }
    lappend leaves $leaf
    set arrival [leaf_arrival $leaf]
    dict set arrival_of [$leaf getName] $arrival
    set sum [expr {$sum + $arrival}]
  }
  dict set leaves_of $name $leaves
  dict set target_of $name [expr {$sum / [llength $leaves]}]
  puts [format "cts: %s has %d leaves, mean arrival %.1f ps" $name [llength $leaves] [dict get $target_of $name]]
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
foreach pin $macro_pins {
  lassign $pin iterm net
  set name [$net getName]
  set target [dict get $target_of $name]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set nearest ""
  foreach leaf [dict get $leaves_of $name] {
    set place [driver_location $leaf]
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    set error [expr {abs([dict get $arrival_of [$leaf getName]] - $target)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {$distance <= [um $macro_leaf_reach] && ($best eq "" || $error < $best_error)} {
      set best $leaf
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$nearest eq ""} {
      error "cts: no leaf of $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set best $nearest
    set best_distance $nearest_distance
  }
  set index [llength $macro_buffers]
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [parent_net $best]
  set output [odb::dbNet_create $block "macro_clock_net_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend macro_buffers [$buffer getName]
  puts [format "cts: %s/%s by %s from above %s, %.1f um away, registers at %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}] \
    [dict get $arrival_of [$best getName]]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Feedthrough chains
# ----------------------------------------------------------------------------

# Each north pin takes its own chain of repeaters from its south partner, apart
# from the tree or buffer tree that the south pin feeds. Whatever drove the
# north pin before and is left without loads is removed.
proc drop_unloaded {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && ![null [$iterm getNet]] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Nearest place on the line x that is clear of macros and their halos
proc chain_place {x y} {
  set block [ord::get_db_block]
  set halo [um $::macro_halo]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$y + $step * [um 0.27]}] [expr {$y - $step * [um 0.27]}]] {
      set clear 1
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          if {$x > [$box xMin] - $halo - [um 1.0] && $x < [$box xMax] + $halo
              && $candidate > [$box yMin] - $halo - [um 0.3] && $candidate < [$box yMax] + $halo} {
            set clear 0
          }
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "cts: no clear place on x [expr {$x / 1000.0}] near y [expr {$y / 1000.0}]"
}

set chain_master [[ord::get_db] findMaster $chain_buffer]
set chain_cells {}
set chain_nets {}
foreach {south north} $feedthroughs {
  set out_bterm [$block findBTerm $north]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {![null $old_net]} {
    drop_unloaded $old_net
  }

  lassign [[$out_bterm getBBox] ll] pin_x
  set pin_x [expr {$pin_x - ($pin_x % [um 0.054])}]
  set count [expr {max(2, int(ceil($die_height / $chain_spacing)) + 1)}]
  set first_y [um 1.0]
  set last_y [um [expr {$die_height - 2.0}]]
  set previous [[$block findBTerm $south] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$first_y + ($last_y - $first_y) * $index / ($count - 1)}]
    set y [chain_place $pin_x $y]
    set cell [odb::dbInst_create $block $chain_master "${south}_chain_$index"]
    $cell setLocation $pin_x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${south}_chain_net_$index"]
    [$cell findITerm Y] connect $previous
    lappend chain_cells [$cell getName]
    lappend chain_nets [$previous getName]
  }
  $out_bterm connect $previous
  puts "cts: $north driven by a chain of $count $chain_buffer from $south"
}
global_connect
detailed_placement
set_dont_touch $chain_cells
set_dont_touch $chain_nets

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/7_cts.odb
write_def $build_dir/7_cts.def
