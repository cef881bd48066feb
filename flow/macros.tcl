# ============================================================================
# macros.tcl  Macro placement by region, rows cut round them
# ============================================================================

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc_func
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set placed {}
foreach {role master_pattern path_pattern} $macro_roles {
  set members {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]
        && [string match $master_pattern $master]
        && [string match $path_pattern $name]
        && [lsearch -exact $placed $name] < 0} {
      lappend members $name
    }
  }
  set macros($role) [lsort -dictionary $members]
  lappend placed {*}$macros($role)
  puts "macros: $role [llength $macros($role)]: $macros($role)"
}

set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros [$inst getName]
  }
}
if {[llength $all_macros] != [llength $placed]} {
  error "macros: [expr {[llength $all_macros] - [llength $placed]}] macros match no role"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Smallest shift, in the direction of step (um), of a group of macros that
# leaves every M5 supply strap at least clearance from their pins. Each pin
# span is {x lo hi}: the pins lie lo to hi um from the pin edge at x. The
# straps are the pairs that flow/pdn.tcl lays from the core's west edge, the
# offset giving the first strap's centre.
proc strap_clear_shift {spans clearance step} {
  global straps
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [expr {double([$core xMin]) / $dbu}]
  set m5 [dict get $straps M5]
  set width [dict get $m5 width]
  set pitch [dict get $m5 pitch]
  set first [expr {$origin + [dict get $m5 offset] - $width / 2.0}]
  set second [expr {$first + $width + [dict get $m5 spacing]}]
  for {set i 0} {$i < 400} {incr i} {
    set shift [expr {$i * $step}]
    set clear 1
    foreach span $spans {
      lassign $span x lo hi
      set lo [expr {$x + $shift + $lo - $clearance}]
      set hi [expr {$x + $shift + $hi + $clearance}]
      foreach start [list $first $second] {
        set k [expr {floor(($lo - $start) / $pitch)}]
        foreach j {-1 0 1 2} {
          set s0 [expr {$start + ($k + $j) * $pitch}]
          if {$s0 + $width > $lo && $s0 < $hi} {set clear 0}
        }
      }
    }
    if {$clear} {
      return $shift
    }
  }
  error "macros: no place clear of the M5 straps for the pins at $spans"
}

# Extent of a master's signal pins in from its pin edge, and where its supply
# bars start, in um
proc pin_depths {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_depth 0.0
  set bar_gap 1e9
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$supply} {
          set bar_gap [expr {min($bar_gap, double([$box xMin]) / $dbu)}]
        } else {
          set pin_depth [expr {max($pin_depth, double([$box xMax]) / $dbu)}]
        }
      }
    }
  }
  return [list $pin_depth $bar_gap]
}

# Core edges and the inner corner of the notch
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$die_width - $core_margin}]
set y1 [expr {$die_height - $core_margin}]
set xn [expr {$notch_x - $core_margin}]

# ----------------------------------------------------------------------------
# Survivor banks
# ----------------------------------------------------------------------------

# One row along the south edge: two facing pairs whose channels open north
# into the trellis band, backs together between them. The row ends at the
# east edge unless the core clock gap west of it would then fall east of the
# channel that the coefficient pair can offer at the notch wall.
lassign [macro_size [lindex $macros(survivor) 0]] bank_w bank_h
lassign [macro_size [lindex $macros(buffer) 0]] ram_w ram_h
set clock_gap   10.0
set clock_x_max [expr {$xn - $ram_w - $macro_channel / 2.0}]
set row_width   [expr {4 * $bank_w + 2 * $bank_channel + 2 * $macro_halo}]
set row_east    [expr {min($x1, $clock_x_max + $clock_gap / 2.0 + $row_width)}]

set bank_d [expr {$row_east - $bank_w}]
set bank_c [expr {$bank_d - $bank_channel - $bank_w}]
set bank_b [expr {$bank_c - 2 * $macro_halo - $bank_w}]
set bank_a [expr {$bank_b - $bank_channel - $bank_w}]

# place_macro moves each macro onto the M4 track grid, so its pins lie on
# tracks, and locks it there.
foreach name $macros(survivor) x [list $bank_a $bank_b $bank_c $bank_d] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y0] -orientation $orient
}

# ----------------------------------------------------------------------------
# Block buffers
# ----------------------------------------------------------------------------

# Two facing pairs stacked west of the bank row, with the core clock gap to
# the banks, and the fifth buffer back to back with the lower pair.
set pair_east [expr {$bank_a - $clock_gap - $ram_w}]
set pair_west [expr {$pair_east - $macro_channel - $ram_w}]

# The west pair faces east, and its pin edge fell under an M5 supply strap.
# The router then reached the 24 nm pins along M4 and ended wires within
# 48 nm of the memories' M4 supply bars: 24 M4.S.2 markers at sign-off of
# the harness, whose rule check reads the whole block. The buffers move west
# together, widening the clock gap, until every strap stands at least the
# clearance away from their pins.
lassign [pin_depths [[$block findInst [lindex $macros(buffer) 0]] getMaster]] ram_pin_depth
set buffer_pins [list \
  [list [expr {$pair_west + $ram_w}] -$ram_pin_depth 0.0] \
  [list $pair_east 0.0 $ram_pin_depth] \
  [list [expr {$pair_west - 2 * $macro_halo - $ram_w}] 0.0 $ram_pin_depth]]
set buffer_shift [strap_clear_shift $buffer_pins $m5_pin_clearance -0.006]
puts [format "macros: block buffers move %.3f um west, clear of the M5 straps" [expr {-$buffer_shift}]]
set pair_east [expr {$pair_east + $buffer_shift}]
set pair_west [expr {$pair_west + $buffer_shift}]
set single    [expr {$pair_west - 2 * $macro_halo - $ram_w}]
set upper_y   [expr {$y0 + $ram_h + 3 * $macro_halo}]

foreach name $macros(buffer) \
    x      [list $pair_west $pair_east $pair_west $pair_east $single] \
    y      [list $y0 $y0 $upper_y $upper_y $y0] \
    orient {MY R0 MY R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Coefficient and capture banks
# ----------------------------------------------------------------------------

# A facing pair on the north edge whose channel lies over the core clock gap,
# so the clock feedthrough leaves north through it, and the capture bank below
# with its back to the notch wall.
set clock_x   [expr {$bank_a - $clock_gap / 2.0}]
set coef_west [expr {$clock_x - $macro_channel / 2.0 - $ram_w}]
set coef_east [expr {$clock_x + $macro_channel / 2.0}]
set coef_y    [expr {$y1 - $ram_h}]
set capture_x [expr {$xn - $ram_w}]
set capture_y [expr {$coef_y - 2 * $macro_halo - $ram_h}]

foreach name $macros(coefficient) x [list $coef_west $coef_east] orient {MY R0} {
  place_macro -macro_name $name -location [list $x $coef_y] -orientation $orient
}
place_macro -macro_name [lindex $macros(capture) 0] -location [list $capture_x $capture_y] -orientation R0

# ----------------------------------------------------------------------------
# Delay lines
# ----------------------------------------------------------------------------

# Each transform's two delay lines face each other east of the ring column,
# the forward ones beside the sample pins, the inverse ones west of the block
# buffers at the output end. The taller line, 128 words, stands west with its
# pins facing east. Its supply bars on M4 start 48 nm from the pin edge, and
# facing west its pins left 365 spacing and short markers after detailed
# routing (run 04).
set ring_column 20.0
set line_west [expr {$x0 + $ring_column}]
set forward_y [expr {$notch_y + 40.0}]

# The inverse line keeps the forward line's place under the M6 straps. Its
# pins 0.2 um below a strap pair left five end-of-line markers on M5 (run 04).
set m6_pitch  [dict get [dict get $straps M6] pitch]
set inverse_y [expr {$forward_y - floor(($forward_y - $y0 - $ram_h - 12.0) / $m6_pitch) * $m6_pitch}]

foreach role {forward inverse} y [list $forward_y $inverse_y] {
  set lines [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [macro_size $a] 1] < [lindex [macro_size $b] 1] ? -1 : 1}
  }}} $macros($role)]
  lassign [macro_size [lindex $lines 0]] line_w
  set line_east [expr {$line_west + $line_w + $macro_channel}]
  foreach name $lines x [list $line_west $line_east] orient {MY R0} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

# ----------------------------------------------------------------------------
# Pin edges against the M5 straps
# ----------------------------------------------------------------------------

# Where a memory's M4 supply bars start within 50 nm of its pin edge, a strap
# over its pins leaves the router no clean way in (see the block buffers
# above), so such a macro must keep the straps off its pins. The others are
# reported.
foreach name $placed {
  set inst [$block findInst $name]
  lassign [pin_depths [$inst getMaster]] pin_depth bar_gap
  lassign [macro_size $name] w h
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set edge [expr {$x + $w}]
    set shift [strap_clear_shift [list [list $edge -$pin_depth 0.0]] 0.0 0.006]
  } else {
    set edge $x
    set shift [strap_clear_shift [list [list $edge 0.0 $pin_depth]] 0.0 0.006]
  }
  puts [format "macros: %s pin edge %.3f, pins %.3f and supply bars %.3f in, %s" $name $edge $pin_depth $bar_gap \
    [expr {$shift == 0 ? "no M5 strap over its pins" : "an M5 strap over its pins"}]]
  if {$shift != 0 && $bar_gap < 0.05} {
    error "macros: $name has an M5 strap over its pins at $edge"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop at the 2 um halo round every macro, then taps and end caps.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
