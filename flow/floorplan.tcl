# ============================================================================
# floorplan.tcl  L-shaped outline, rows and tracks
# ============================================================================

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_func
set_thread_count $threads

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core run counterclockwise from the southwest corner, round the
# notch in the northeast quarter.
set w $die_width
set h $die_height
set m $core_margin

set die_polygon [list \
  0 0  $w 0  $w $notch_y  $notch_x $notch_y  $notch_x $h  0 $h]
set core_polygon [list \
  $m $m \
  [expr {$w - $m}] $m \
  [expr {$w - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
  [expr {$notch_x - $m}] [expr {$h - $m}] \
  $m [expr {$h - $m}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Box that the target utilization asks for, at the same aspect ratio. The
# core L of a box W x W/r has 0.75 W^2/r - 2m W (1 + 1/r) + 4m^2 of rows.
set ratio [expr {double($w) / $h}]
set l_area [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set qa [expr {0.75 / $ratio}]
set qb [expr {-2.0 * $m * (1.0 + 1.0 / $ratio)}]
set qc [expr {4.0 * $m * $m - $l_area}]
set box_width [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, rows %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: %.1f%% asks for a box of %.1f x %.1f um" \
  $target_utilization $box_width [expr {$box_width * $h / $w}]]

# ----------------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------------

# Both ties of every revision bit stay as synthesized, with the bit nets, so a
# metal-only ECO can move a bit to the other tie. No later repair may remove,
# buffer or resize them, and the open tie is no dangling cell to clean up.
set revision_ties [get_cells -filter "ref_name =~ TIE*" *u_metal_revision.g_bit*]
if {[llength $revision_ties] != 16} {
  error "floorplan: [llength $revision_ties] metal revision tie cells found, 16 expected"
}
set revision_nets [get_nets -quiet -of_objects [get_pins -of_objects $revision_ties -filter "direction == output"]]
set_dont_touch $revision_ties
set_dont_touch $revision_nets
puts "floorplan: [llength $revision_ties] revision ties and [llength $revision_nets] of their nets kept"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
