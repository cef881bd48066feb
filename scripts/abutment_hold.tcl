# ============================================================================
# abutment_hold.tcl  Flat hold from the south copy into the north copy
# ============================================================================

# The north copy's clocks arrive later than the south copy's by the
# feedthrough, so hold across the abutment is timed flat, from both copies'
# netlists and parasitics, with the clock credit that the views cannot give.
# Functional mode covers ring_out and sync_out, shift mode scan_out.

source flow/pair/settings.tcl

set role      $::env(FLAT_ROLE)
set out_dir   $::env(FLAT_OUT)
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]

# FLAT_NORTH_SPEF_EXTRA names parasitics that are read over the north copy's
# own, for the check's bad input.
set extra_spef    [expr {[info exists ::env(FLAT_NORTH_SPEF_EXTRA)] ? $::env(FLAT_NORTH_SPEF_EXTRA) : ""}]

set kit_corner    [dict get $corner_files $role]
set block_netlist $views_dir/$view_stem.v
set block_spef    $views_dir/$view_stem.spef
set pair_netlist  $build_dir/final.v
set pair_spef     $build_dir/final.spef
set sdc_file      constraints/${design}_$mode.sdc
set run_name      ${mode}_$role

foreach path [concat $block_netlist $block_spef $pair_netlist $pair_spef $sdc_file $extra_spef] {
  if {![file exists $path]} {
    error "abutment_hold: $path is missing"
  }
}
if {$mode ni {func shift}} {
  error "abutment_hold: FLAT_MODE is func or shift, not $mode"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Liberty alone and no LEF, so the copies stay instances of the hierarchy
# that each copy's SPEF can name. The files are those of flow/libs.tcl.
define_corners $role
foreach vt {LVT RVT SLVT} {
  read_liberty -corner $role $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  read_liberty -corner $role $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $role $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $role $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
  read_liberty -corner $role $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
}
foreach macro $macro_cells {
  read_liberty -corner $role $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $block_netlist
read_verilog $pair_netlist
link_design $design
set_thread_count $threads

set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

foreach copy $copies {
  read_spef -path $copy $block_spef
}
if {$extra_spef ne ""} {
  read_spef -path [lindex $copies 1] $extra_spef
}
read_spef $pair_spef

# ----------------------------------------------------------------------------
# Hold across the abutment
# ----------------------------------------------------------------------------

set north [lindex $copies 1]
if {$mode eq "func"} {
  set inputs [get_pins [list $north/ring_in* $north/sync_in]]
} else {
  set inputs [get_pins $north/scan_in*]
}

set lines {}
set misses 0
set worst ""
foreach pin $inputs {
  set name [get_full_name $pin]
  set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    lappend lines [format "%-22s %-48s %-48s %9s %9s %9s  %s" $name - - - - - "MISS (no hold path)"]
    incr misses
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch [get_property $start_pin arrival_min_rise]
  set capture [get_property [get_property $end endpoint_clock_pin] arrival_max_rise]
  set from_south [string match [lindex $copies 0]/* [get_full_name $start_pin]]
  set verdict [expr {$slack < 0 || !$from_south ? "MISS" : ""}]
  if {$verdict ne ""} {
    incr misses
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  lappend lines [format "%-22s %-48s %-48s %9.2f %9.2f %9.2f  %s" $name [get_full_name $start_pin] \
    [get_full_name $end_pin] $launch [expr {$capture - $launch}] $slack $verdict]
}

set report_file $out_dir/abutment_hold_$run_name.txt
set report [open $report_file w]
puts $report "Hold across the abutment in $mode mode at $role ($kit_corner), times in ps"
puts $report [format "%-22s %-48s %-48s %9s %9s %9s  %s" input launch capture launch_clk skew slack result]
foreach line $lines {
  puts $report $line
}
puts $report [format "abutment_hold: %s %s: %d inputs, %d misses, worst hold slack %s ps" $mode $role \
  [llength $inputs] $misses [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
close $report

set handle [open $report_file r]
puts -nonewline [read $handle]
close $handle

if {[llength $inputs] == 0} {
  puts "abutment_hold: no input of $north was found"
  exit 1
}
if {$misses > 0} {
  exit 1
}
