# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

read_db $build_dir/4_pdn.odb
read_sdc $sdc_func
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[null $bterm]} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Net on an instance pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {[null $net]} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# Each flop becomes the scan flop of the same drive and threshold, under its
# own name. D, CLK and QN keep their nets, SE joins scan_en.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $kind]} {
    error "scan: no scan flop for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]_$flavour]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![null [$iterm getNet]] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# A placement by wire length alone gives the places that the chains follow.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {![null $iterm] && ![null [$iterm getNet]]} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {$domain eq ""} {
      error "scan: no clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain]
  }
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan: [llength $flops] scan flops in domains $domains"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare flops join the flops here, so they are stitched like the rest.
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The ring flops, most of them in the west column, come first and the core
# flops after them, each sorted by x, and the chains take equal shares of that
# order. So the domain changes once, in the first chain, and every chain runs
# south to north in a serpentine of 5 um bands within each domain.
set ring_flops [lsort -real -index 1 [lsearch -all -inline -exact -index 3 $flops ring_clk]]
set core_flops [lsort -real -index 1 [lsearch -all -inline -exact -index 3 $flops core_clk]]
if {[llength $ring_flops] + [llength $core_flops] != [llength $flops]} {
  error "scan: flops on clocks other than core_clk and ring_clk"
}
set flops [concat $ring_flops $core_flops]
set total [llength $flops]

proc serpentine {a b} {
  set band_a [expr {int([lindex $a 2] / 5.0)}]
  set band_b [expr {int([lindex $b 2] / 5.0)}]
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  set sign [expr {$band_a % 2 ? -1 : 1}]
  set dx [expr {[lindex $a 1] - [lindex $b 1]}]
  return [expr {$dx == 0 ? 0 : ($dx < 0 ? -$sign : $sign)}]
}

# A synchronizer's first stage must not feed a lockup latch, or it would feed
# more than its second stage. Such a flop trades places with an earlier one.
proc away_from_end {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [lindex $segment $index 0]
    set first_stage 0
    foreach pattern $::sync_stages {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain segment holds synchronizer stages alone"
  }
  if {$index == $last} {
    return $segment
  }
  set moved [lindex $segment $index]
  return [linsert [lreplace $segment $index $index] end $moved]
}

set lockup_master [$db findMaster $lockup_cell]
set latches 0
set old_drivers {}
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain element clock"

# The pins of the chains run west to east, like the chains.
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
  set members [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count

  set order {}
  foreach domain {ring_clk core_clk} {
    set segment [lsort -command serpentine [lsearch -all -inline -exact -index 3 $members $domain]]
    if {[llength $segment] > 0} {
      lappend order [away_from_end $segment]
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  set index 0
  foreach segment $order {
    foreach flop $segment {
      set inst [$block findInst [lindex $flop 0]]
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
      puts $chain_file "$chain [lindex $flop 0] [lindex $flop 3]"
    }

    # Lockup latch, open while its clock is low, at every domain change and
    # at the chain end, clocked and placed as the flop before it
    set launch [$block findInst [lindex $segment end 0]]
    set latch [odb::dbInst_create $block $lockup_master "${lockup_prefix}${chain}_$index"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    set previous [pin_net $latch Q]
    puts $chain_file "$chain [$latch getName] [lindex $segment end 3]"
    incr latches
    incr index
  }

  # The chain end takes over scan_out from the tie that the RTL leaves there.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  set q [$latch findITerm Q]
  set latch_net [$q getNet]
  $q disconnect
  $q connect $out_net
  odb::dbNet_destroy $latch_net
}
close $chain_file

# The old scan_out drivers, and the ties behind them, now drive nothing.
set cleared 0
while {[llength $old_drivers] > 0} {
  set inst [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  set loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[null $net] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        incr loaded
      }
    } else {
      lappend inputs $net
    }
  }
  if {$loaded > 0} {
    continue
  }
  odb::dbInst_destroy $inst
  incr cleared
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      lappend old_drivers {*}$drivers
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "scan: $scan_chains chains, $latches lockup latches, $cleared tie and buffer cells removed"

write_db $build_dir/5_scan.odb
write_def $build_dir/5_scan.def
