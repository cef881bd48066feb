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
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop at the 2 um halo round every macro, then taps and end caps.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
