# ============================================================================
# spare_power.tcl  Power of the spare cells at TT
# ============================================================================

# POWER_DEF is the final layout, POWER_SPEF its parasitics and POWER_SPARES
# the creation list of the spare cells.

source flow/settings.tcl

set def_file    $::env(POWER_DEF)
set spef_file   $::env(POWER_SPEF)
set spares_file $::env(POWER_SPARES)

proc fail {message} {
  puts "spare_power: FAIL $message"
  exit 1
}

foreach path [list $def_file $spef_file $spares_file $sdc_func] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Views at TT
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_211120.lib.gz
  }
}
foreach macro $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_def $def_file
set ::env(SIGNOFF_ROLE) typical
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef_file

# ----------------------------------------------------------------------------
# Power by kind
# ----------------------------------------------------------------------------

# The spares' inputs are tied, so only the flops' clock pins switch, at the
# clock's own rate. Every figure is in mW.
set totals {}
set counts {}
set list [open $spares_file r]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line group name master x y orient clock
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "spare $name is missing from $def_file"
  }
  set kind [expr {$clock eq "-" ? ([string match TIE* $master] ? "tie cells" : "gates") : "flops on $clock"}]
  set power [sta::instance_power $inst [sta::cmd_corner]]
  dict incr counts $kind
  for {set index 0} {$index < 4} {incr index} {
    dict set totals $kind $index [expr {[expr {[dict exists $totals $kind $index] ? [dict get $totals $kind $index] : 0.0}] \
      + 1e3 * [lindex $power $index]}]
  }
}
close $list

puts [format "%-22s %6s %10s %10s %10s %10s" Kind Cells Internal Switching Leakage Total]
set sum {0.0 0.0 0.0 0.0}
dict for {kind values} $totals {
  set row [lmap index {0 1 2 3} {dict get $values $index}]
  puts [format "%-22s %6d %10.5f %10.5f %10.5f %10.5f" $kind [dict get $counts $kind] {*}$row]
  set sum [lmap total $sum value $row {expr {$total + $value}}]
}
puts [format "%-22s %6d %10.5f %10.5f %10.5f %10.5f" "Spare cells" [tcl::mathop::+ {*}[dict values $counts]] {*}$sum]
puts [format "spare_power: %.4f mW at TT, of it %.4f mW leakage" [lindex $sum 3] [lindex $sum 2]]
