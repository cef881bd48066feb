# ============================================================================
# floorplan.tcl  Abutted copies, frame rows and port pins of the harness
# ============================================================================

source flow/pair/settings.tcl
set corners $place_corners
source flow/pair/libs.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_func
set_thread_count $threads

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Stacked in one orientation, the two L's are no L: the south copy's notch
# becomes a bay under the north copy's east half, and the north copy's notch
# stays open to the northeast. Each copy is a rectangular abstract that blocks
# its notch on every layer, so the die is the box round both copies and the
# frame, and neither notch holds cells, wires or grid.
set master [$db findMaster $block_cell]
if {$master eq "NULL"} {
  error "floorplan: no abstract of $block_cell in $block_lef"
}
set block_width  [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]

set die_width  [expr {$block_width + 2 * $frame}]
set die_height [expr {2 * $block_height + 2 * $frame}]
set m $core_margin

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: copies %.3f x %.3f um, die %.3f x %.3f um" \
  $block_width $block_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The north copy sits exactly one block height above the south copy. -exact
# keeps place_macro from moving it to an M4 track, which would open the
# abutment, because the block height is no whole number of M4 pitches.
foreach name $copies y [list $frame [expr {$frame + $block_height}]] {
  place_macro -macro_name $name -location [list $frame $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set south [[$block findInst [lindex $copies 0]] getBBox]
set north [[$block findInst [lindex $copies 1]] getBBox]
if {[$south yMax] != [$north yMin] || [$south xMin] != [$north xMin]} {
  error "floorplan: the copies do not abut"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stay in the frame, a halo away from both copies.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port of the pair reaches exactly one copy pin. Its pin goes on the
# die edge across the frame from that copy pin, on the same layer and with
# the same shape, so the port buffer sits in the frame between the two.
proc copy_pin {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::block_cell]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "pins: port [$bterm getName] reaches [llength $found] copy pins"
  }
  return [lindex $found 0]
}

set placed 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set iterm [copy_pin $bterm]
  set copy [[$iterm getInst] getBBox]
  set shape [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
    }
  }

  set width  [expr {double([$shape dx]) / $dbu}]
  set height [expr {double([$shape dy]) / $dbu}]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  if {[$shape yMin] == [$copy yMin]} {
    set location [list $x 0]
  } elseif {[$shape yMax] == [$copy yMax]} {
    set location [list $x $die_height]
  } elseif {[$shape xMin] == [$copy xMin]} {
    set location [list 0 $y]
  } elseif {[$shape xMax] == [$copy xMax]} {
    set location [list $die_width $y]
  } else {
    error "pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no outer edge of its copy"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location \
    -pin_size [list $width $height] -force_to_die_boundary
  incr placed
}
if {$placed != $signal_ports} {
  error "pins: $placed pins placed for $signal_ports signal ports"
}
puts "pins: $placed pins placed"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
