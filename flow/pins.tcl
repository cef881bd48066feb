# ============================================================================
# pins.tcl  Port pins on the four outer edges
# ============================================================================

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

read_db $build_dir/2_macros.odb
read_sdc $sdc_func
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ports whose names match a pattern, in bus order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Nearest routing track of a layer across its direction
proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set column_size {0.024 0.192}
set side_size   {0.192 0.032}

# ----------------------------------------------------------------------------
# South and north
# ----------------------------------------------------------------------------

# Every south pin has its north partner at the same x, so copies abut.
set south [concat ring_rst_n ring_clk sync_in [ports_matching {ring_in*}] scan_en [ports_matching {scan_in*}]]
set north [concat ring_rst_n_out ring_clk_out sync_out [ports_matching {ring_out*}] scan_en_out [ports_matching {scan_out*}]]
if {[llength $south] != [llength $north]} {
  error "pins: [llength $south] south pins against [llength $north] north pins"
}

set x $column_pins_start
foreach in_pin $south out_pin $north {
  set pin_x [on_track $pin_layer_vertical $x]
  place_pin -pin_name $in_pin -layer $pin_layer_vertical -location [list $pin_x 0] \
    -pin_size $column_size -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $pin_layer_vertical -location [list $pin_x $die_height] \
    -pin_size $column_size -force_to_die_boundary
  set x [expr {$x + $column_pins_pitch}]
}

# The core clock enters through the gap between the block buffers and the
# survivor banks, the macro gap on the south edge nearest the L's centroid.
set centroid_x [expr {5.0 * $die_width / 12.0}]
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= round(($core_margin + 0.1) * $dbu)} {
    lappend south_macros [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set clock_x ""
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
  if {[lindex $right 0] - [lindex $left 1] > 4 * $macro_halo
      && ($clock_x eq "" || abs($middle - $centroid_x) < abs($clock_x - $centroid_x))} {
    set clock_x $middle
  }
}
if {$clock_x eq ""} {
  error "pins: no macro gap on the south edge for the core clock"
}
set clock_x [on_track $pin_layer_vertical $clock_x]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] \
  -pin_size $column_size -force_to_die_boundary
place_pin -pin_name core_clk_out -layer $pin_layer_vertical -location [list $clock_x $die_height] \
  -pin_size $column_size -force_to_die_boundary
puts [format "pins: core clock at x %.3f um" $clock_x]

# ----------------------------------------------------------------------------
# West
# ----------------------------------------------------------------------------

# Samples and the core reset enter beside the forward transform.
set west [concat core_rst_n smp_valid smp_first [ports_matching {smp_i*}] [ports_matching {smp_q*}]]
set y $west_pins_start
foreach pin $west {
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 [on_track $pin_layer_horizontal $y]] \
    -pin_size $side_size -force_to_die_boundary
  set y [expr {$y + $west_pins_pitch}]
}

# ----------------------------------------------------------------------------
# East
# ----------------------------------------------------------------------------

# Decisions leave below the notch, above the survivor bank row.
set east [concat dec_valid dec_first [ports_matching {dec_tag*}] [ports_matching {dec_symbol*}] \
  [ports_matching {dec_zi*}] [ports_matching {dec_zq*}]]
set y $east_pins_start
foreach pin $east {
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_width [on_track $pin_layer_horizontal $y]] \
    -pin_size $side_size -force_to_die_boundary
  set y [expr {$y + $east_pins_pitch}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set placed [expr {[llength $south] + [llength $north] + 2 + [llength $west] + [llength $east]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pins: $placed pins placed for $signal_ports signal ports"
}
puts "pins: $placed pins placed"

write_db $build_dir/3_pins.odb
write_def $build_dir/3_pins.def
