# ============================================================================
# hold_cause.tcl  Hold before repair and memory interface timing
# ============================================================================

# One corner a session. HOLD_ROLE is fast or slow, HOLD_DB the layout,
# HOLD_SPEF its extracted parasitics at that corner and HOLD_OUT the report.
# Both corners give the memory table. The fast corner then takes the hold
# buffers out and times hold as repair found it.

source flow/settings.tcl

set role  [expr {[info exists ::env(HOLD_ROLE)] ? $::env(HOLD_ROLE) : "fast"}]
set db    $::env(HOLD_DB)
set spef  $::env(HOLD_SPEF)
set out   $::env(HOLD_OUT)
set count 20

foreach path [list $db $spef $sdc_func] {
  if {![file exists $path]} {
    puts "hold_cause: FAIL $path is missing"
    exit 1
  }
}
if {$role ni {fast slow}} {
  puts "hold_cause: FAIL HOLD_ROLE is fast or slow, not $role"
  exit 1
}

set report [open $out w]
proc say {line} {
  puts $::report $line
  puts $line
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set corners $role
source flow/libs.tcl
read_db $db
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef
set_thread_count $threads

set block [ord::get_db_block]
say "# $db at the $role corner, functional mode"
say "# common path pessimism removal: sta_crpr_enabled $::sta_crpr_enabled, sta_crpr_mode $::sta_crpr_mode"

proc null {object} {
  expr {$object eq "" || $object eq "NULL"}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Worst slack of the paths between two pin sets, or a dash
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}

proc mean {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
set memories [lsort $memories]

proc memory_pins {memory direction} {
  set clocks {}
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $memory]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk wclk rclk}} {
      lappend clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  dict get [dict create clock $clocks input $inputs output $outputs] $direction
}

# Register clock pins that launch into a memory's inputs
proc launch_pins {memory} {
  set launch {}
  foreach pin [get_fanin -to [memory_pins $memory input] -startpoints_only -flat] {
    set owner [$pin instance]
    if {[null $owner]} {
      continue
    }
    set clock_pin [$owner find_pin CLK]
    if {![null $clock_pin]} {
      lappend launch $clock_pin
    }
  }
  lsort -unique $launch
}

# Slacks into and out of each memory, with the parasitics read
set delay [dict get {fast min slow max} $role]
set slacks {}
foreach memory $memories {
  dict set slacks $memory [list [worst $delay -to [memory_pins $memory input]] \
    [worst $delay -from [get_cells $memory]]]
}

# Arrivals are nominal, as in the clock report, so the derates are set
# aside for them and put back by reading the constraints again.
unset_timing_derate
set rows {}
set launch_all {}
foreach memory $memories {
  set clock_arrivals {}
  foreach pin [memory_pins $memory clock] {
    lappend clock_arrivals [format %.1f [get_property $pin arrival_max_rise]]
  }
  set launch_arrivals {}
  foreach pin [launch_pins $memory] {
    lappend launch_arrivals [get_property $pin arrival_max_rise]
  }
  lappend rows [list $memory [join $clock_arrivals /] [llength $launch_arrivals] [mean $launch_arrivals] {*}[dict get $slacks $memory]]
}

say ""
say "Memories at $role: nominal clock arrival at the clock pins (write/read for a register file), mean nominal"
say "arrival of the registers that launch into the inputs, worst [dict get {min hold max setup} $delay] slack into and out of the memory"
say [format "%-78s %13s %7s %9s %9s %9s" memory clock_ps launch mean_ps in_ps out_ps]
foreach row $rows {
  say [format "%-78s %13s %7d %9s %9s %9s" {*}$row]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Driver pin of a net, and the clock input of that driver
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# Driver pins of the clock network from a clock pin up to the port, leaf first
proc clock_chain {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set chain {}
  while {![null $iterm]} {
    set net [$iterm getNet]
    if {[null $net]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain [list [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]]
    set iterm [clock_input $inst]
  }
  return $chain
}

# Branch of a leaf: the nearest clock gate above it, or the root buffer
proc branch_of {chain} {
  foreach link $chain {
    if {[string match ICG* [lindex $link 2]]} {
      return [lindex $link 0]
    }
  }
  return [lindex $chain end 0]
}

if {$role eq "fast"} {
  # Nominal arrival of every register leaf, grouped by clock gate branch
  set leaf_arrivals {}
  set leaf_branch {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[null $clock_pin] || [string match ICG* [[$inst getMaster] getName]] || [null [$clock_pin getNet]]} {
      continue
    }
    set leaf [[$clock_pin getNet] getName]
    set pin [sta::find_pin [$inst getName]/CLK]
    if {[null $pin]} {
      continue
    }
    dict lappend leaf_arrivals $leaf [get_property $pin arrival_max_rise]
    if {![dict exists $leaf_branch $leaf]} {
      dict set leaf_branch $leaf [branch_of [clock_chain [$inst getName] CLK]]
    }
  }
  set branches {}
  dict for {leaf arrivals} $leaf_arrivals {
    dict lappend branches [dict get $leaf_branch $leaf] [mean $arrivals]
  }
  say ""
  say "Clock gate branches at fast: nominal mean arrival of each leaf's registers, spread between the leaves of a branch"
  say [format "%-52s %6s %9s %9s %9s" branch leaves min_ps max_ps spread_ps]
  dict for {branch means} $branches {
    set sorted [lsort -real $means]
    say [format "%-52s %6d %9.1f %9.1f %9.1f" [plain $branch] [llength $means] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}

if {$role eq "slow"} {
  close $report
  puts "hold_cause: memory table at slow, $out"
  exit 0
}

# ----------------------------------------------------------------------------
# Hold buffers out
# ----------------------------------------------------------------------------

read_sdc $sdc_func
set_propagated_clock [all_clocks]
say ""
say "worst hold, extracted parasitics, after the constraints are read again: [worst min] ps"

# Every parasitic after this point is the placement estimate that the flow's
# repair after the tree works on. The memory slacks with the buffers in place
# are taken again on that estimate, so that both columns use one model.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set buffered {}
foreach memory $memories {
  dict set buffered $memory [list [worst min -to [memory_pins $memory input]] [worst min -from [get_cells $memory]]]
}
say "worst hold, placement estimate, hold buffers in place: [worst min] ps"

# An empty or unmatched list would make remove_buffers take out every buffer,
# the clock tree's too, so the list is built from the database and checked.
set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(_port_)?\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_cells [get_cells $hold_names]
if {[llength $hold_names] == 0 || [llength $hold_cells] != [llength $hold_names]} {
  say "hold_cause: FAIL [llength $hold_names] hold buffers named, [llength $hold_cells] found"
  close $report
  exit 1
}
set before [llength [$block getInsts]]
remove_buffers $hold_cells
set removed [expr {$before - [llength [$block getInsts]]}]
say "hold buffers named [llength $hold_names], instances removed $removed"
if {$removed != [llength $hold_names]} {
  say "hold_cause: FAIL remove_buffers took out $removed instances for [llength $hold_names] hold buffers"
  close $report
  exit 1
}
estimate_parasitics -placement

say ""
say "Memories at fast, placement estimate: worst hold slack into and out of each memory with and without its hold buffers"
say [format "%-78s %11s %11s %11s %11s" memory in_buffered in_bare out_buffered out_bare]
foreach memory $memories {
  lassign [dict get $buffered $memory] in_buffered out_buffered
  say [format "%-78s %11s %11s %11s %11s" $memory $in_buffered [worst min -to [memory_pins $memory input]] \
    $out_buffered [worst min -from [get_cells $memory]]]
}

# ----------------------------------------------------------------------------
# Endpoints before repair
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]

proc endpoint_class {end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  if {[get_property $endpoint is_port]} {
    return output_port
  }
  if {[get_property $start is_port]} {
    set port [get_full_name $start]
    if {[string match ring_in* $port] || $port eq "sync_in"} {
      return ring_input
    }
    return input_port
  }
  set end_master [get_property [$endpoint instance] ref_name]
  set start_master [get_property [$start instance] ref_name]
  if {[string match fake* $end_master]} {
    return memory_input
  }
  if {[string match fake* $start_master]} {
    return memory_output
  }
  set pin [get_property $endpoint lib_pin_name]
  if {$pin eq "SI"} {
    return scan_input
  }
  if {[string match *u_delay.line* [get_full_name [$endpoint instance]]]} {
    return delay_line
  }
  return register
}

proc unit_of {end} {
  set name [get_full_name [get_property $end endpoint]]
  if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set classes {}
set under_zero 0
foreach end $ends {
  set class [endpoint_class $end]
  set slack [get_property $end slack]
  dict incr classes "$class [unit_of $end] [expr {$slack < 0 ? "negative" : "margin"}]"
  if {$slack < 0} {
    incr under_zero
  }
}
say ""
say "Hold endpoints at fast before repair: [llength $ends] under +$hold_margin ps, $under_zero under 0 ps"
say [format "%-16s %-14s %9s %9s" class unit under_0 under_10]
foreach key [lsort [lsort -unique [lmap key [dict keys $classes] {lrange $key 0 1}]]] {
  set negative [expr {[dict exists $classes "$key negative"] ? [dict get $classes "$key negative"] : 0}]
  set margin [expr {[dict exists $classes "$key margin"] ? [dict get $classes "$key margin"] : 0}]
  say [format "%-16s %-14s %9d %9d" {*}$key $negative [expr {$negative + $margin}]]
}

# Clock pin of the instance that a path's startpoint or endpoint is on
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set inst [$pin instance]
  foreach name {CLK clk wclk rclk} {
    set clock_pin [$inst find_pin $name]
    if {![null $clock_pin]} {
      return $clock_pin
    }
  }
  return ""
}

# Breakdown of one path: arrivals, the last common clock pin, the
# pessimism credited there, clock to output, hold time and the leaves
proc breakdown {end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $endpoint]
  set slack [get_property $end slack]
  set class [endpoint_class $end]
  if {$launch_pin eq "" || $capture_pin eq ""} {
    return [format "%7.1f  %-13s  %s -> %s (port)" $slack $class [get_full_name $start] [get_full_name $endpoint]]
  }
  set launch [get_property $launch_pin arrival_min_rise]
  set capture [ps [$end target_clk_arrival]]
  set first [lindex [get_property $end points] 0]
  set clock_to_output [expr {[get_property $first arrival] - $launch}]
  set hold [ps [$end margin]]
  set credit [expr {-[ps [$end check_crpr]]}]

  set launch_inst [get_full_name [$launch_pin instance]]
  set capture_inst [get_full_name [$capture_pin instance]]
  set launch_chain [clock_chain [plain $launch_inst] [get_property $launch_pin lib_pin_name]]
  set capture_chain [clock_chain [plain $capture_inst] [get_property $capture_pin lib_pin_name]]
  set common "-"
  set common_early 0.0
  set common_late 0.0
  foreach link $launch_chain {
    if {$link in $capture_chain} {
      lassign $link inst pin
      set common_pin [sta::find_pin $inst/$pin]
      set common "$inst/$pin"
      set common_early [get_property $common_pin arrival_min_rise]
      set common_late [get_property $common_pin arrival_max_rise]
      break
    }
  }
  set same_leaf [expr {[lindex $launch_chain 0 0] eq [lindex $capture_chain 0 0] ? "yes" : "no"}]
  lappend ::printed [list [plain [get_full_name $endpoint]] $launch_pin $capture_pin [expr {$capture - $launch}] $credit]
  return [format "%7.1f  %-13s  %7.1f  %7.1f  %7.1f  %7.1f  %6.1f  %6.1f  %6.1f  %-4s  %-44s  %s -> %s" \
    $slack $class $launch $capture $common_late [expr {$common_late - $common_early}] $credit $clock_to_output \
    $hold $same_leaf [plain $common] [plain [get_full_name $start]] [plain [get_full_name $endpoint]]]
}

set header [format "%7s  %-13s  %7s  %7s  %7s  %7s  %6s  %6s  %6s  %-4s  %-44s  %s" \
  slack class launch capture common common crpr clk_q hold same last_common_clock_pin "startpoint -> endpoint"]
set units  [format "%7s  %-13s  %7s  %7s  %7s  %7s  %6s  %6s  %6s  %-4s" ps "" early late late "late-early" credit ps ps leaf]

set printed {}
say ""
say "The $count worst hold endpoints at fast before repair, arrivals in ps with derates"
say $header
say $units
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  say [breakdown $end]
}

set flop_ends {}
foreach end $ends {
  if {[endpoint_class $end] in {delay_line scan_input register}} {
    lappend flop_ends $end
  }
}
say ""
say "The $count worst flop to flop hold endpoints with no memory at fast before repair"
say $header
say $units
foreach end [lrange $flop_ends 0 [expr {$count - 1}]] {
  say [breakdown $end]
}

# Leaves of launch and capture on delay lines and scan stitching
set leaves {}
foreach end $flop_ends {
  set class [endpoint_class $end]
  if {$class ni {delay_line scan_input}} {
    continue
  }
  set launch_pin [clock_pin_of [get_property $end startpoint]]
  set capture_pin [clock_pin_of [get_property $end endpoint]]
  set launch_net [[[$block findInst [plain [get_full_name [$launch_pin instance]]]] findITerm CLK] getNet]
  set capture_net [[[$block findInst [plain [get_full_name [$capture_pin instance]]]] findITerm CLK] getNet]
  set same [expr {[$launch_net getName] eq [$capture_net getName] ? "same" : "different"}]
  dict incr leaves "$class $same"
  set launch_branch [branch_of [clock_chain [plain [get_full_name [$launch_pin instance]]] CLK]]
  set capture_branch [branch_of [clock_chain [plain [get_full_name [$capture_pin instance]]] CLK]]
  dict incr leaves "$class [expr {$launch_branch eq $capture_branch ? "same_branch" : "different_branch"}]"
}
say ""
say "Launch and capture leaves of the delay line and scan input endpoints under +$hold_margin ps"
say [format "%-13s %9s %9s %12s %12s" class same_leaf other_leaf same_branch other_branch]
foreach class {delay_line scan_input} {
  set counts {}
  foreach key {same different same_branch different_branch} {
    lappend counts [expr {[dict exists $leaves "$class $key"] ? [dict get $leaves "$class $key"] : 0}]
  }
  say [format "%-13s %9d %9d %12d %12d" $class {*}$counts]
}

# Nominal arrivals of the printed paths: what the derates add to the clock
# skew, less the pessimism credited back at the common pin
unset_timing_derate
say ""
say "Printed paths without derates: nominal launch and capture arrival, nominal skew, and what the derates add"
say [format "%9s %9s %9s %9s %9s  %s" launch capture skew derated added endpoint]
foreach row [lsort -unique $printed] {
  lassign $row endpoint launch_pin capture_pin derated credit
  set launch [get_property $launch_pin arrival_max_rise]
  set capture [get_property $capture_pin arrival_max_rise]
  set skew [expr {$capture - $launch}]
  say [format "%9.1f %9.1f %9.1f %9.1f %9.1f  %s" $launch $capture $skew $derated [expr {$derated - $credit - $skew}] $endpoint]
}

close $report
puts "hold_cause: [llength $ends] endpoints under +$hold_margin ps before repair at fast, $out"
