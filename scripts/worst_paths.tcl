# ============================================================================
# worst_paths.tcl  Worst setup or hold paths of a routed layout
# ============================================================================

# One corner and mode a session. PATHS_ROLE is slow, typical or fast,
# PATHS_MODE func or shift, PATHS_DELAY max or min, PATHS_DB the database,
# PATHS_SPEF its parasitics at that corner and PATHS_OUT the report. For the
# harness, PATHS_DESIGN is rsse_pair and the copies are the block's views.

set design [expr {[info exists ::env(PATHS_DESIGN)] ? $::env(PATHS_DESIGN) : "rsse"}]
if {$design eq "rsse_pair"} {
  source flow/pair/settings.tcl
} else {
  source flow/settings.tcl
}

set role   $::env(PATHS_ROLE)
set mode   $::env(PATHS_MODE)
set delay  $::env(PATHS_DELAY)
set db     $::env(PATHS_DB)
set spef   $::env(PATHS_SPEF)
set out    $::env(PATHS_OUT)
set count  10
set sdc    constraints/${design}_$mode.sdc

foreach path [list $db $spef $sdc] {
  if {![file exists $path]} {
    puts "worst_paths: FAIL $path is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set corners $role
if {$design eq "rsse_pair"} {
  source flow/pair/libs.tcl
} else {
  source flow/libs.tcl
}
read_db $db
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_thread_count $threads

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The worst path to each endpoint, over every path group, sorted by slack.
# Depth counts the cells after the startpoint, buffers included.
# PATHS_FROM, where set, names the input ports that the paths start at.
set from {}
if {[info exists ::env(PATHS_FROM)]} {
  set from [list -from [get_ports $::env(PATHS_FROM)]]
}
set ends [find_timing_paths {*}$from -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach end $ends {
  set start [get_property $end startpoint]
  set cells 0
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  lappend rows [list [get_property $end slack] [get_full_name $start] [get_full_name [get_property $end endpoint]] $cells]
}
if {[llength $rows] == 0} {
  puts "worst_paths: FAIL no $delay path in $mode mode at $role"
  exit 1
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set kind [dict get {max setup min hold} $delay]
set handle [open $out w]
puts $handle [format "%s of %s in %s mode at %s, %d worst endpoints%s" $kind $design $mode $role [llength $rows] \
  [expr {[info exists ::env(PATHS_FROM)] ? " from $::env(PATHS_FROM)" : ""}]]
puts $handle [format "%9s  %5s  %-44s  %s" "slack ps" depth startpoint endpoint]
foreach row $rows {
  lassign $row slack start endpoint cells
  puts $handle [format "%9.1f  %5d  %-44s  %s" $slack $cells $start $endpoint]
}
close $handle
puts "worst_paths: $kind in $mode mode at $role, worst [format %.1f [lindex $rows 0 0]] ps, $out"
