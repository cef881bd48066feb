# ============================================================================
# pdn.tcl  Chip grid on M8 and M9 over both copies, bump feed points
# ============================================================================

source flow/pair/settings.tcl
set corners $place_corners
source flow/pair/libs.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc_func
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Frame and chip grid
# ----------------------------------------------------------------------------

# The frame rows take the block's own rails and straps. M8 runs over the
# whole die and M9 over the frame, whose M9 straps are the supply pins.
define_pdn_grid -name chip -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid chip -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid chip -layer M2 -width $rail_width -followpins
foreach {layer strap} $straps {
  add_pdn_stripe -grid chip -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# pdngen cuts a strap that crosses a copy's notch but not one that runs
# along its edge, so the M8 offset puts the copies' horizontal edges half way
# between two straps.
set core_box [$block getCoreArea]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set m8_step [expr {$m8_strap_pitch / 2.0}]
set m8_strap_offset [expr {fmod($frame - $core_y - $m8_step / 2.0 + 4 * $m8_step, $m8_step)}]
add_pdn_stripe -grid chip -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid chip -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset

add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}
add_pdn_connect -grid chip -layers {M5 M6}
add_pdn_connect -grid chip -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid chip -layers {M7 M8}
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Each copy's supply pins are its M7 straps, which the M8 straps cross. The
# copy's M9 straps belong to its own grid, because a core strap that both
# notches cut keeps only its pieces at the die's edges, which would leave the
# north copy's east arm without M9. Their offset puts them on the lines of
# the frame's M9 straps.
set frame_strap_x [expr {[$core_box xMin] / double($dbu) + $m9_strap_offset}]
set copy_strap_offset [expr {fmod($frame_strap_x - $frame + 4 * $m9_strap_pitch, $m9_strap_pitch)}]

# The halo keeps the frame's rails and M5 to M7 straps off the copies. The
# copies' abstracts leave M1 to M7 open near their edges, and without it the
# frame straps run on into the copies over their own wiring.
define_pdn_grid -name copies -voltage_domains CORE -macro -cells [list $block_cell] -halo $copy_grid_halo
add_pdn_stripe -grid copies -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $copy_strap_offset
add_pdn_connect -grid copies -layers {M7 M8}
add_pdn_connect -grid copies -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen -failed_via_report $build_dir/2_pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Frame grid off the copies
# ----------------------------------------------------------------------------

# Only vias onto the copies' M7 pins and the M8 and M9 straps of the chip
# grid may lie over a copy.
set over_copies 0
foreach copy $copies {
  set copy_box [[$block findInst $copy] getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] in {M8 M9}} {
          continue
        }
        if {[$box xMin] < [$copy_box xMax] && [$box xMax] > [$copy_box xMin] &&
            [$box yMin] < [$copy_box yMax] && [$box yMax] > [$copy_box yMin]} {
          incr over_copies
        }
      }
    }
  }
}
if {$over_copies > 0} {
  error "pdn: $over_copies frame grid shapes below M8 lie over a copy"
}

# ----------------------------------------------------------------------------
# Clearance to the notches
# ----------------------------------------------------------------------------

# Every M8 and M9 shape of the grid keeps at least the layers' spacing for
# wide metal, 1 um, from the copies' obstructions on that layer, which cover
# the notches and count as wide metal.
set notch_clearance 1.0
set copy_master [[ord::get_db] findMaster $block_cell]
set near 0
foreach layer_name {M8 M9} {
  set obstructions {}
  foreach copy $copies {
    set origin [[$block findInst $copy] getLocation]
    foreach box [$copy_master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend obstructions [list [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
          [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
      }
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        foreach obstruction $obstructions {
          lassign $obstruction x0 y0 x1 y1
          set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
          set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
          if {max($gap_x, $gap_y) < $notch_clearance * $dbu} {
            puts [format "pdn: %s %s strap at (%.3f %.3f) (%.3f %.3f) is too near a notch" $net $layer_name \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            incr near
          }
        }
      }
    }
  }
}
if {$near > 0} {
  error "pdn: $near grid shapes come within $notch_clearance um of a notch"
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# M9 strap boxes of a net, in microns
proc strap_boxes {net_name layer_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# A bump feeds its net at the middle of every strap of that net that passes
# under its pad. Bumps over a notch find no strap.
set die_box [$block getDieArea]
set die_x [expr {[$die_box xMax] / double($dbu)}]
set die_y [expr {[$die_box yMax] / double($dbu)}]
set half_pad [expr {$bump_pad / 2.0}]
set columns [expr {int(floor(($die_x - $bump_pad) / $bump_step)) + 1}]
set rows [expr {int(floor(($die_y - $bump_pad) / $bump_step)) + 1}]
set origin_x [expr {($die_x - ($columns - 1) * $bump_step) / 2.0}]
set origin_y [expr {($die_y - ($rows - 1) * $bump_step) / 2.0}]

set boxes [dict create VDD [strap_boxes VDD M9] VSS [strap_boxes VSS M9]]
set points [dict create VDD {} VSS {}]
set bumps_used 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$origin_x + $column * $bump_step}]
    set bump_y [expr {$origin_y + $row * $bump_step}]
    set fed 0
    foreach box [dict get $boxes $net] {
      lassign $box x0 y0 x1 y1
      if {$x1 > $bump_x - $half_pad && $x0 < $bump_x + $half_pad && $y0 <= $bump_y && $y1 >= $bump_y} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2.0}] $bump_y]
        set fed 1
      }
    }
    incr bumps_used $fed
  }
}

set feed_lines {}
foreach net {VDD VSS} {
  lappend feed_lines "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "pdn: $net fed at [llength [dict get $points $net]] points"
}
puts "pdn: $bumps_used of [expr {$columns * $rows}] bumps over the grid, $columns by $rows from ($origin_x, $origin_y)"

set handle [open $build_dir/feed_points.toml w]
puts $handle "# Written by flow/pair/pdn.tcl from the bump plan and the M9 straps."
puts $handle [join $feed_lines "\n"]
close $handle

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
