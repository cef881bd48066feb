# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

# Sourced by the scan step once the first placement stands, with its block,
# db and flops (name, x, y, clock) in hand. Spare flops join flops, so the
# chains take them in like any other scan flop.

set spare_dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Occupied stretches of each row, keyed by the row's y, from the fixed cells
# (taps, and the groups as they are placed)
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth] [$box getDY]]
}

set row_height [lindex $spare_rows 0 5]

# Lower-left corner and orientation of the free stretch of width nearest to
# a point, by the distance from the stretch's centre
proc spare_spot {x y width} {
  global spare_rows occupied
  set best ""
  foreach row $spare_rows {
    lassign $row x0 y0 x1 orient site height
    set dy [expr {$y0 + $height / 2.0 - $y}]
    if {$best ne "" && abs($dy) >= [lindex $best 0]} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y0] ? [dict get $occupied $y0] : {}}]]
    set start $x0
    foreach stretch [concat $taken [list [list $x1 $x1]]] {
      lassign $stretch from to
      set end [expr {min($from, $x1)}]
      if {$end - $start >= $width} {
        set left [expr {$x - $width / 2.0}]
        set left [expr {min(max($left, $start), $end - $width)}]
        set left [expr {$x0 + int(round(($left - $x0) / double($site))) * $site}]
        if {$left < $start} {
          incr left $site
        }
        if {$left + $width > $end} {
          incr left -$site
        }
        if {$left >= $start && $left + $width <= $end} {
          set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $y0 $orient]
          }
        }
      }
      set start [expr {max($start, $to)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free row space of [expr {$width / double($::spare_dbu)}] um"
  }
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# A grid centred on the die, without the nodes over the notch. The gates of
# each group take the free row stretch nearest to its node, which moves the
# nodes that fall on a memory or its halo to the rows beside it, and the
# flops take the stretch nearest to the gates.
set spare_masters {}
foreach {kind cell} [concat [list flop $spare_flop] $spare_gates [list tie $spare_tie]] {
  dict set spare_masters $kind [$db findMaster $cell]
  if {[null [dict get $spare_masters $kind]]} {
    error "spares: no cell $cell"
  }
}
set gate_width [[dict get $spare_masters tie] getWidth]
foreach {kind cell} $spare_gates {
  incr gate_width [[dict get $spare_masters $kind] getWidth]
}
set flop_width [[dict get $spare_masters flop] getWidth]

set columns [expr {int(ceil($die_width / $spare_pitch))}]
set lines [expr {int(ceil($die_height / $spare_pitch))}]
set x_start [expr {($die_width - ($columns - 1) * $spare_pitch) / 2.0}]
set y_start [expr {($die_height - ($lines - 1) * $spare_pitch) / 2.0}]
set nodes {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $spare_pitch}]
    set y [expr {$y_start + $line * $spare_pitch}]
    if {$x > $notch_x && $y > $notch_y} {
      continue
    }
    lappend nodes [list $x $y]
  }
}

proc spare_claim {x y width} {
  global spare_dbu occupied
  lassign [spare_spot [expr {$x * $spare_dbu}] [expr {$y * $spare_dbu}] $width] left bottom orient
  dict lappend occupied $bottom [list $left [expr {$left + $width}]]
  return [list $left $bottom $orient $width]
}

set sites {}
foreach node $nodes {
  lappend sites [spare_claim {*}$node $gate_width]
}

# Centre of a claimed stretch in um
proc site_centre {site} {
  global spare_dbu row_height
  lassign $site left bottom orient width
  list [expr {($left + $width / 2.0) / $spare_dbu}] [expr {($bottom + $row_height / 2.0) / $spare_dbu}]
}

# Distance from every register to its nearest site, kept up to date as
# sites are added
proc site_distances {sites} {
  global flops
  set centres [lmap site $sites {site_centre $site}]
  set distances {}
  foreach flop $flops {
    lassign $flop name x y
    set best 1e9
    foreach centre $centres {
      lassign $centre sx sy
      set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
    }
    lappend distances $best
  }
  return $distances
}

# The first placement overlaps memories with registers that legalization
# will move out. Those stand on no row and are left to the grid.
set passed {}
set row_spans {}
foreach row $spare_rows {
  lassign $row x0 y0 x1
  dict lappend row_spans $y0 [list $x0 $x1]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_spans]]
set index 0
foreach flop $flops {
  lassign $flop name x y
  set x [expr {round($x * $spare_dbu)}]
  set bottom [expr {$row_base + int((round($y * $spare_dbu) - $row_base) / $row_height) * $row_height}]
  set on_row 0
  if {[dict exists $row_spans $bottom]} {
    foreach span [dict get $row_spans $bottom] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    dict set passed $index 1
  }
  incr index
}
set off_rows [dict size $passed]

# Registers left beyond the aim of every site, as the first placement put
# them, get a group of their own, the farthest first. A register that its
# own group still leaves beyond the aim, for want of free rows nearer, is
# passed over.
set distances [site_distances $sites]
set added 0
while {1} {
  set worst ""
  set index 0
  foreach distance $distances {
    if {$distance > $spare_aim && ![dict exists $passed $index]
        && ($worst eq "" || $distance > [lindex $worst 0])} {
      set worst [list $distance $index]
    }
    incr index
  }
  if {$worst eq ""} {
    break
  }
  set index [lindex $worst 1]
  lassign [lindex $flops $index] name x y
  set site [spare_claim $x $y $gate_width]
  lappend sites $site
  incr added
  lassign [site_centre $site] sx sy
  set distances [lmap distance $distances flop $flops {
    expr {min($distance, hypot($sx - [lindex $flop 1], $sy - [lindex $flop 2]))}
  }]
  if {[lindex $distances $index] > $spare_aim} {
    dict set passed $index 1
  }
}
set beyond 0
foreach distance $distances {
  if {$distance > $spare_aim} {
    incr beyond
  }
}
puts "spares: [llength $nodes] grid nodes at $spare_pitch um, $added groups added for registers beyond\
  $spare_aim um, $beyond left beyond it, $off_rows registers on no row left out"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every group carries flops of both clocks. Timing-driven placement pulls
# the ring registers at the ports far from where the first placement left
# them (the ring reset synchronizer moved 150 um), so no group can be told
# in advance that it will have no ring register within reach. Every input
# of the group, the flops' D included, hangs on the tie cell. Gates and tie
# cells are dont_touch from here on. The flops are left free, because the
# tree builder and the scan order by leaf must still connect their pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_file [open $build_dir/spares.txt w]
puts $spare_file "# group instance master x y orient clock tied (x and y in DEF units)"
set spare_cells {}
set spare_flops 0
set group 0
foreach site $sites {
  set tie [odb::dbInst_create $block [dict get $spare_masters tie] ${spare_prefix}${group}_tie]
  set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tie_net]
  [$tie findITerm [lindex $spare_tie_pin 0]] connect $tie_net

  set flop_cells {}
  foreach clock {core_clk ring_clk} {
    set clock_net [[$block findBTerm $clock] getNet]
    for {set index 0} {$index < $spare_flops_per_clock} {incr index} {
      set name ${spare_prefix}${group}_[lindex [split $clock _] 0]_$index
      set flop [odb::dbInst_create $block [dict get $spare_masters flop] $name]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable
      lappend flop_cells [list $flop $clock]
      incr spare_flops
    }
  }
  set gate_cells {}
  foreach {kind cell} $spare_gates {
    set gate [odb::dbInst_create $block [dict get $spare_masters $kind] ${spare_prefix}${group}_$kind]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend gate_cells [list $gate -]
  }
  lappend gate_cells [list $tie -]

  lassign [site_centre $site] centre_x centre_y
  set flop_site [spare_claim $centre_x $centre_y [expr {[llength $flop_cells] * $flop_width}]]
  foreach {place cells} [list $site $gate_cells $flop_site $flop_cells] {
    lassign $place x bottom orient
    foreach entry $cells {
      lassign $entry inst clock
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      puts $spare_file "$group [$inst getName] [[$inst getMaster] getName] $x $bottom [$inst getOrient] $clock\
        [lindex $spare_tie_pin 1]"
      if {$clock ne "-"} {
        lappend flops [list [$inst getName] [expr {$x / double($spare_dbu)}] [expr {$bottom / double($spare_dbu)}] $clock]
      }
      incr x [[$inst getMaster] getWidth]
      lappend spare_cells $inst
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}
close $spare_file
global_connect

foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $group groups of [llength $spare_cells] cells, $spare_flops of them flops"
