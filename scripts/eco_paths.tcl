# ============================================================================
# eco_paths.tcl  Slack of every path through the ECO's touched nets
# ============================================================================

# One corner and mode a session, both delays. PATHS_ROLE is slow or fast,
# PATHS_MODE func or shift, PATHS_DB the ECO's database, PATHS_SPEF its parasitics at that
# corner, PATHS_NETS the list of touched nets and PATHS_OUT the report.

source flow/settings.tcl

set role  $::env(PATHS_ROLE)
set mode  $::env(PATHS_MODE)
set db    $::env(PATHS_DB)
set spef  $::env(PATHS_SPEF)
set nets  $::env(PATHS_NETS)
set out   $::env(PATHS_OUT)

foreach path [list $db $spef $nets constraints/rsse_$mode.sdc] {
  if {![file exists $path]} {
    puts "eco_paths: FAIL $path is missing"
    exit 1
  }
}

set corners $role
source flow/libs.tcl
read_db $db
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_spef $spef
set_thread_count $threads

set file [open $nets]
set net_names [split [string trim [read $file]] \n]
close $file

# ----------------------------------------------------------------------------
# Paths through each pin
# ----------------------------------------------------------------------------

# Every pin of a touched net, its driver and every load, old loads too, gets
# the worst setup and hold path through it in each mode. A pin that no
# timed path crosses is listed as untimed, with the reason left to the
# reader (a tie, a scan-only pin in functional mode).
read_sdc constraints/rsse_$mode.sdc
set_propagated_clock [all_clocks]

set rows {}
foreach net_name $net_names {
  set net [get_nets -quiet $net_name]
  if {[llength $net] == 0} {
    puts "eco_paths: FAIL no net $net_name"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend rows [list $mode $net_name [get_full_name $pin] $delay "" "-" "-"]
        continue
      }
      set path [lindex $paths 0]
      lappend rows [list $mode $net_name [get_full_name $pin] $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set handle [open $out w]
puts $handle [format "Paths through the touched nets in %s mode at %s, %d pins and delays" $mode $role [llength $rows]]
puts $handle [format "%-5s  %-5s  %9s  %-40s  %-44s  %-40s  %s" mode check "slack ps" net pin startpoint endpoint]
set worst {}
foreach row $rows {
  lassign $row mode net pin delay slack start end
  set check [dict get {max setup min hold} $delay]
  if {$slack eq ""} {
    puts $handle [format "%-5s  %-5s  %9s  %-40s  %-44s  %-40s  %s" $mode $check untimed $net $pin - -]
    continue
  }
  puts $handle [format "%-5s  %-5s  %9.1f  %-40s  %-44s  %-40s  %s" $mode $check $slack $net $pin $start $end]
  set key $mode/$check
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
# The block's targets: setup at least 20 ps, hold at least 8 ps
set missed 0
dict for {key slack} $worst {
  set bar [dict get {setup 20.0 hold 8.0} [lindex [split $key /] 1]]
  set verdict [expr {$slack >= $bar ? "met" : "MISSED"}]
  if {$slack < $bar} {
    incr missed
  }
  puts $handle [format "worst %s %.1f ps, target %.1f ps, %s" $key $slack $bar $verdict]
  puts "eco_paths: $role worst $key [format %.1f $slack] ps, target $bar ps, $verdict"
}
close $handle
if {[dict size $worst] == 0} {
  puts "eco_paths: FAIL no timed path through the touched nets"
  exit 1
}
if {$missed} {
  puts "eco_paths: FAIL $missed targets missed at $role in $mode mode"
  exit 1
}
