# ============================================================================
# place.tcl  Timing-driven placement, port buffers and legalization
# ============================================================================

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

read_db $build_dir/5_scan.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Spare flops are held through this stage's repair and freed again at its
# end, because the tree builder cannot connect a dont_touch flop.
set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Goes on from the places of the scan step, now for timing and routes.
global_placement -skip_initial_place -timing_driven -routability_driven -virtual_cts -density $place_density

# ----------------------------------------------------------------------------
# Open revision ties
# ----------------------------------------------------------------------------

# A tie whose output is open has no net to draw it anywhere, so placement
# left it tens of microns from its bit. It goes beside the tie that drives
# the bit, so that a metal-only ECO moves the bit with a short wire.
set revision_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*u_metal_revision.g_bit*u_high" [$inst getName]]} {
    continue
  }
  set partner [[ord::get_db_block] findInst [string range [$inst getName] 0 end-4]low]
  set pair [list $inst $partner]
  foreach tie $pair {
    set output [lindex [lsearch -all -inline -not [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""] 0]
    set net [$output getNet]
    dict set driven $tie [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
  }
  lassign [expr {[dict get $driven $inst] ? $pair : [lreverse $pair]}] driver open
  lassign [$driver getLocation] x y
  $open setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  incr revision_moved
}
if {$revision_moved != 8} {
  error "place: $revision_moved revision bits found, 8 expected"
}
puts "place: the open tie of each of $revision_moved revision bits placed beside its driving tie"

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer at its pin. Clock ports are left to
# the clock tree, which starts at the pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_opt_config -keep_port_buffers 1
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Clocks are still ideal here. Hold waits for the clock tree.
repair_timing -setup -setup_margin $place_setup_margin

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -allow_congestion -congestion_report_file $build_dir/6_place_congestion.rpt

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

write_db $build_dir/6_place.odb
write_def $build_dir/6_place.def
