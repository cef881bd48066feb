# ============================================================================
# congestion_picture.tcl  Global-route usage of a routed database by gcell
# ============================================================================

# CONGESTION_DB is the routed database and CONGESTION_OUT the table written.
source flow/settings.tcl

read_db $::env(CONGESTION_DB)
set_thread_count $threads
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The router keeps its last global route in the database as a gcell grid
# with the capacity and usage of every layer. A database without it fails.
set grid [$block getGCellGrid]
if {$grid eq "" || $grid eq "NULL"} {
  error "congestion: $::env(CONGESTION_DB) keeps no global-route grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
if {[llength $xs] < 2 || [llength $ys] < 2} {
  error "congestion: the global-route grid of $::env(CONGESTION_DB) is empty"
}

lassign [split $signal_layers -] bottom_name top_name
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set out [open $::env(CONGESTION_OUT) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $xs"
puts $out "y $ys"

set over 0
set cells 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
    continue
  }
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]]"
  for {set x 0} {$x < [llength $xs]} {incr x} {
    for {set y 0} {$y < [llength $ys]} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 || $usage > 0} {
        puts $out "$x $y [expr {int($capacity)}] [expr {int($usage)}]"
        incr cells
      }
      if {$usage > $capacity} {
        incr over
      }
    }
  }
}
close $out
puts "congestion: $cells gcell layers written, $over over capacity"
