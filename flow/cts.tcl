# ============================================================================
# cts.tcl  Clock trees, feedthrough chains and repair after the tree
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
set corner_modes 1
source flow/libs.tcl

read_db $build_dir/6_place.odb
read_constraints $sdc_func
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
# on nets of the register trees once these stand. A memory behind a clock
# gate of its own keeps that gate, and the gate's clock pin is hung instead.
proc memory_gate {net} {
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      return ""
    }
  }
  return $gate
}

set macro_pins {}
set gates_aside {}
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
    set gate [memory_gate $net]
    if {$gate eq ""} {
      lappend macro_pins [list $iterm $net $iterm]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    if {![dict exists $gates_aside [$gate getName]]} {
      # The wrapper's gate is the smallest, too weak for the memory's clock
      # pins, and goes beside them.
      $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
      lassign [$iterm getAvgXY] ok gate_x gate_y
      $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
      dict set gates_aside [$gate getName] [$gate_clock getNet]
      lappend macro_pins [list $gate_clock [$gate_clock getNet] $iterm]
      $gate_clock disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins set aside, [dict size $gates_aside] of them memory clock gates"
detailed_placement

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
# Ring tree delayed to the core tree
# ----------------------------------------------------------------------------

# The ring tree is shallow, so its registers were clocked some 100 ps ahead
# of the core's, and in shift mode, where both clocks come from the tester,
# every path from a ring register to a core register needed that much hold
# repair. Buffers between the ring clock pin and its root bring the ring's
# mean arrival to within ring_clock_tolerance of the core's.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The pin's net feeds the root buffer alone until the feedthrough is built.
set ring_feed [[$block findBTerm ring_clk] getNet]
if {[llength [net_loads $ring_feed]] != 1} {
  error "cts: ring_clk feeds more than its root buffer"
}
for {set index 0} {$index < $ring_delay_limit} {incr index} {
  set core_mean [mean_arrival core_clk]
  set ring_mean [mean_arrival ring_clk]
  puts [format "cts: registers' mean arrival %.1f ps on core_clk, %.1f ps on ring_clk" $core_mean $ring_mean]
  if {$core_mean - $ring_mean <= $ring_clock_tolerance} {
    break
  }
  set input [lindex [net_loads $ring_feed] 0]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $ring_delay_buffer] clkbuf_ring_delay_$index]
  $delay setLocation {*}[[$input getInst] getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ring_clk_delay_net_$index]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $ring_feed
  [$delay findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
  global_connect
  estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register trees
# ----------------------------------------------------------------------------

# A macro clock pin loads as much as fifty flops, so each gets a buffer of
# its own beside it. Skew is held over flops and memories alike, so the
# memories are aimed at macro_clock_lead ahead of the latest register of
# their clock, inside the skew window, where the lead is worth most to the
# 50 ps of hold at their inputs. The buffer is hung on the tree net, within
# macro_leaf_reach of the pin, that lands closest to that aim without
# passing it, and pad buffers ahead of it make up the rest.

# Nets of a tree through its buffers, each with the arrival at its loads
proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set arrival ""
    foreach iterm [net_loads $current] {
      set master [[$iterm getInst] getMaster]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {![null [$output getNet]]} {
          lappend queue [$output getNet]
        }
      }
      if {$arrival eq "" && $pin_name in {A CLK}} {
        set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/$pin_name] arrival_max_rise]
      }
    }
    if {$arrival ne ""} {
      lappend nets [list $current $arrival]
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock port that a net of the network descends from
proc clock_of_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: clock net [$net getName] has no driver"
    }
    set input [$driver findITerm A]
    if {[null $input]} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc latest_register {clock} {
  set latest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set nets_of {}
foreach pin $macro_pins {
  lassign $pin iterm net
  set name [$net getName]
  if {[dict exists $nets_of $name]} {
    continue
  }
  set clock [clock_of_net $net]
  set latest [latest_register $clock]
  dict set nets_of $name [tree_nets $net]
  dict set target_of $name [expr {$latest - $macro_clock_lead}]
  puts [format "cts: %s on %s, latest register at %.1f ps, memories aimed at %.1f ps" $name $clock $latest \
    [dict get $target_of $name]]
}

# Nearest pin of a net to a point, as its distance and its instance's place
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# The buffer stands beside the tree net's nearest pin, so the net gains a
# short stub and one input, and the buffer alone drives the way to the
# memory. Each pass builds the buffer and its pads again from the delays
# that the pass before measured.
proc hang_macro_pin {index iterm net_name delay pads {fixed ""}} {
  global nets_of target_of macro_leaf_reach macro_buffer_master macro_pad_master block
  set target [dict get $target_of $net_name]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach candidate [dict get $nets_of $net_name] {
    if {$fixed ne "" && [[lindex $candidate 0] getName] ne [$fixed getName]} {
      continue
    }
    lassign $candidate tree_net arrival
    lassign [nearest_pin $tree_net $x $y] distance px py
    set landing [expr {$arrival + $delay}]
    set error [expr {$landing <= $target ? $target - $landing : 4.0 * ($landing - $target)}]
    set cost [expr {$distance <= [um $macro_leaf_reach] ? $error : 1e6 + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tree_net $arrival $px $py $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net of $net_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best cost tree_net arrival px py distance

  set name "macro_clock_buffer_$index"
  set buffer [$block findInst $name]
  if {[null $buffer]} {
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set output [odb::dbNet_create $block "macro_clock_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  } else {
    [$buffer findITerm A] disconnect
  }
  for {set pad 0} {1} {incr pad} {
    set old [$block findInst "macro_clock_pad_${index}_$pad"]
    if {[null $old]} {
      break
    }
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $old_net
  }
  set feed $tree_net
  for {set pad 0} {$pad < $pads} {incr pad} {
    set cell [odb::dbInst_create $block $macro_pad_master "macro_clock_pad_${index}_$pad"]
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block "macro_clock_pad_net_${index}_$pad"]
    $feed setSigType CLOCK
    [$cell findITerm Y] connect $feed
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  return [list $buffer $tree_net $arrival $distance $pads]
}

proc pin_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_pad_master [[ord::get_db] findMaster $macro_pad_buffer]
set macro_buffers {}
set index 0
foreach pin $macro_pins {
  lassign $pin iterm net measured
  lappend macro_buffers [list $iterm [$net getName] $measured {*}[hang_macro_pin $index $iterm [$net getName] $macro_buffer_delay 0]]
  incr index
}

# The first pass measures the buffer's delay and chooses the net again by
# it. The passes after it keep the net and add pads by the shortfall at the
# pin.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set hung {}
  set index 0
  foreach entry $macro_buffers {
    lassign $entry iterm net_name measured buffer tree_net arrival distance pads
    set landing [pin_arrival $measured]
    set target [dict get $target_of $net_name]
    if {$pass == 0} {
      set chosen [hang_macro_pin $index $iterm $net_name [expr {$landing - $arrival}] 0]
    } else {
      set pads [expr {max(0, $pads + round(($target - $landing) / $macro_pad_delay))}]
      set chosen [hang_macro_pin $index $iterm $net_name 0.0 $pads $tree_net]
    }
    lappend hung [list $iterm $net_name $measured {*}$chosen]
    incr index
  }
  set macro_buffers $hung
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry iterm net_name measured buffer tree_net arrival distance pads
  puts [format "cts: %s/%s by %s and %d pads from %s at %.1f ps, %.1f um away, clocked at %.1f ps for %.1f" \
    [[$measured getInst] getName] [[$measured getMTerm] getName] [$buffer getName] $pads [$tree_net getName] \
    $arrival [expr {$distance / double($dbu)}] [pin_arrival $measured] [dict get $target_of $net_name]]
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
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# The scan step stitched each chain segment by place alone, so neighbours sat
# on different leaves and shift needed hold buffers. Each segment keeps its
# flops, its start and its lockup latch, but now runs leaf by leaf: the leaf
# of its old first flop first, that of its latch last, and the others in the
# order in which the old chain passed them, so that steps between leaves stay
# short. Within a leaf the order follows the nearest neighbour.
proc first_stage {name} {
  foreach pattern $::sync_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[null $net]} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc clock_arrival {inst} {
  get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise
}

# Instances of a list in nearest-neighbour order from a point, and the
# distance from the point to the nearest of them
proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

set segments {}
set members {}
set chain_in [open $build_dir/scan_chains.txt r]
while {[gets $chain_in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain element clock
  if {[string match ${lockup_prefix}* $element]} {
    lappend segments [list $chain $members $element $clock]
    set members {}
  } else {
    lappend members $element
  }
}
close $chain_in
if {[llength $members] > 0} {
  error "cts: a scan chain segment ends without a lockup latch"
}

estimate_parasitics -placement
set chain_out [open $build_dir/scan_chains_cts.txt w]
puts $chain_out "# chain element clock"
set leaf_changes 0
set later_steps 0
set old_nets {}
foreach segment $segments {
  lassign $segment chain names latch_name clock
  set flops [lmap name $names {$block findInst $name}]
  set latch [$block findInst $latch_name]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set first_leaf [[[[lindex $flops 0] findITerm CLK] getNet] getName]
  set last_leaf [[[$latch findITerm CLK] getNet] getName]

  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  # A latch on a leaf of none of its flops, such as one beside scan_out, keeps
  # its leaf, and the segment may end on any leaf.
  if {![dict exists $groups $last_leaf]} {
    set last_leaf $first_leaf
  }

  set arrival_of {}
  dict for {leaf insts} $groups {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [clock_arrival $inst]}]
    }
    dict set arrival_of $leaf [expr {$sum / [llength $insts]}]
  }

  set position_of {}
  set index 0
  foreach inst $flops {
    dict lappend position_of [[[$inst findITerm CLK] getNet] getName] $index
    incr index
  }
  set middle {}
  dict for {leaf positions} $position_of {
    if {$leaf ne $first_leaf && $leaf ne $last_leaf} {
      lappend middle [list $leaf [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
    }
  }
  set sequence [list $first_leaf {*}[lmap entry [lsort -real -index 1 $middle] {lindex $entry 0}]]
  if {$last_leaf ne $first_leaf} {
    lappend sequence $last_leaf
  }

  lassign [[lindex $flops 0] getLocation] x y
  set order {}
  set current ""
  foreach leaf $sequence {
    if {$leaf eq $last_leaf && $leaf ne $first_leaf} {
      lassign [$latch getLocation] lx ly
      lappend order {*}[lreverse [nearest_order [dict get $groups $leaf] $lx $ly]]
    } else {
      lappend order {*}[nearest_order [dict get $groups $leaf] $x $y]
    }
    lassign [[lindex $order end] getLocation] x y
    if {$current ne ""} {
      incr leaf_changes
      if {[dict get $arrival_of $leaf] > [dict get $arrival_of $current]} {
        incr later_steps
      }
    }
    set current $leaf
  }

  # A synchronizer's first stage must not feed the lockup latch.
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [first_stage [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "cts: a chain segment holds synchronizer stages alone"
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
  }

  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [pin_net $inst QN]
    puts $chain_out "$chain [$inst getName] $clock"
  }
  set data [$latch findITerm D]
  lappend old_nets [[$data getNet] getName]
  $data disconnect
  $data connect $previous
  puts $chain_out "$chain $latch_name $clock"
}
close $chain_out
puts "cts: [llength $segments] scan segments stitched again by leaf, $leaf_changes changes of leaf, $later_steps to a later leaf"

# Buffers that placement put on the old scan nets now drive nothing and go.
# The new scan nets are repaired as placement repaired the old ones.
set before [llength [$block getInsts]]
foreach net [lsort -unique $old_nets] {
  set net [$block findNet $net]
  if {![null $net] && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    drop_unloaded $net
  }
}
puts "cts: [expr {$before - [llength [$block getInsts]]}] buffers of the old scan nets removed"
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Spare flops on their trees
# ----------------------------------------------------------------------------

# The spare flops stayed free for the tree builder and the scan order by
# leaf, which connect their pins. Each must now hang on its own clock's tree
# with no clock gate above it, and from here on no repair may touch it.
set spare_list [open $build_dir/spares.txt r]
set spare_flops_hung 0
while {[gets $spare_list line] >= 0} {
  lassign $line group name master x y orient clock
  if {[string match "#*" $line] || $clock eq "-"} {
    continue
  }
  set inst [$block findInst $name]
  if {[null $inst]} {
    error "cts: spare flop $name is missing"
  }
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [null [$driver findITerm A]]} {
      error "cts: spare flop $name is clocked through [expr {$driver eq "" ? "an undriven net" : [$driver getName]}]"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne $clock} {
    error "cts: spare flop $name hangs on [[lindex [$net getBTerms] 0] getName], not on $clock"
  }
  $inst setDoNotTouch 1
  incr spare_flops_hung
}
close $spare_list
puts "cts: $spare_flops_hung spare flops on their ungated trees, now dont_touch"

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach entry $macro_buffers {
  lassign $entry iterm net_name measured
  puts [format "cts: %s/%s clocked at %.1f ps with the tree's constraints" [[$measured getInst] getName] \
    [[$measured getMTerm] getName] [pin_arrival $measured]]
}

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ring input hold at the port
# This runs ahead of setup repair, whose last step also repairs hold, with
# buffers.
# The ring inputs may change up to the feedthrough delay before the clock
# edge inside, and each feeds several registers through the ring logic.
# Each corner reads that delay at its own role, and the cells are sized for
# the worse of the two.
# Repair at the endpoints builds a chain for every register, so a chain of
# delay cells goes in at the port, ahead of the fan-out, for the hold that
# all its endpoints share. The first round adds one cell to each port and
# measures its delay, and each round after it adds the cells that the
# worst slack still lacks at that delay.
proc port_hold_slack {port} {
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set port_hold_master [[ord::get_db] findMaster $port_hold_cell]
set port_hold_goal [expr {$hold_margin + $port_hold_reserve}]
set cell_delay 0.0
set port_hold_count 0
for {set round 0} {$round < 4} {incr round} {
  set added {}
  foreach port [get_ports $port_hold_inputs] {
    set slack [port_hold_slack $port]
    if {$slack eq "" || $slack >= $port_hold_goal} {
      continue
    }
    set cells [expr {$round == 0 ? 1 : int(ceil(($port_hold_goal - $slack) / $cell_delay))}]
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [[$bterm getBBox] ll] px py
    set location [list [expr {$px / double($dbu)}] [expr {max($py / double($dbu), 1.0)}]]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -net [$bterm getNet] -buffer_cell $port_hold_cell -location $location \
        -buffer_name hold_port_$port_hold_count -net_name hold_port_net_$port_hold_count
      incr port_hold_count
    }
    lappend added [list $port $slack $cells]
  }
  if {[llength $added] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set gained 0.0
  set added_cells 0
  foreach entry $added {
    lassign $entry port slack cells
    set gained [expr {$gained + [port_hold_slack $port] - $slack}]
    incr added_cells $cells
  }
  set cell_delay [expr {max(5.0, $gained / $added_cells)}]
  puts [format "cts: round %d, %d delay cells at %d ring inputs, %.1f ps a cell" $round $added_cells \
    [llength $added] $cell_delay]
}
foreach port [get_ports $port_hold_inputs] {
  puts [format "cts: %s hold slack %.1f ps from the port" [get_full_name $port] [port_hold_slack $port]]
}

repair_timing -setup -setup_margin $place_setup_margin

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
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
