# ============================================================================
# flat_timing.tcl  Flat timing of the pair against the copies' views
# ============================================================================

# Two sessions a corner and mode. FLAT_SIDE=flat times both copies from their
# own netlists and parasitics, FLAT_SIDE=views from the block's Liberty, and
# the views session then compares the two and exits non-zero on a miss. The
# views carry the functional and the shift paths at once, so functional mode
# compares all but the scan pins, and shift mode the scan pins alone.

source flow/pair/settings.tcl

set role      $::env(FLAT_ROLE)
set side      $::env(FLAT_SIDE)
set out_dir   $::env(FLAT_OUT)
set mode      [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set tolerance 10.0

set kit_corner    [dict get $corner_files $role]
set block_netlist $views_dir/$view_stem.v
set block_spef    $views_dir/$view_stem.spef
set block_lib     [expr {[info exists ::env(FLAT_BLOCK_LIB)] ? $::env(FLAT_BLOCK_LIB) : "$views_dir/${view_stem}_$kit_corner.lib"}]
set pair_netlist  $build_dir/final.v
set pair_spef     $build_dir/final.spef
set sdc_file      constraints/${design}_$mode.sdc
set run_name      ${mode}_$role
set rows_file     $out_dir/flat_timing_${run_name}_$side.tsv

foreach path [list $block_netlist $block_spef $block_lib $pair_netlist $pair_spef $sdc_file] {
  if {![file exists $path]} {
    error "flat_timing: $path is missing"
  }
}
if {$side ni {flat views}} {
  error "flat_timing: FLAT_SIDE is flat or views, not $side"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set corners $role
if {$side eq "flat"} {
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
} else {
  source flow/libs.tcl
  read_lef $block_lef
  read_liberty -corner $role $block_lib
}
read_verilog $pair_netlist
link_design $design
set_thread_count $threads

# Port delays count from the clock edge at the pair's clock ports on both
# sides. Sign-off counts them from the mean clock arrival at the registers,
# which flat timing finds at register pins and the views at the copies'
# clock pins, so that reference would differ by the copies' latency.
set ::env(SIGNOFF_ROLE) $role
read_sdc $sdc_file

# Inside the copies, ring and core clocks cross only through synchronizers
# and qualified words. The block's own constraints bound these paths, and
# its views were written under them, so flat timing takes them too.
if {$side eq "flat" && $mode eq "func"} {
  set core_clocks [get_clocks {core_clk core_clk_c1}]
  set ring_clocks [get_clocks {ring_clk ring_clk_c1}]
  set_max_delay $core_period -ignore_clock_latency -from $ring_clocks -to $core_clocks
  set_false_path -hold -from $ring_clocks -to $core_clocks
  set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to $ring_clocks
  set_false_path -hold -from $core_clocks -to $ring_clocks
}

set_propagated_clock [all_clocks]

if {$side eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
}
read_spef $pair_spef

# Clock reconvergence credit is off on both sides. On a path from the south
# copy into the north copy the views can credit the shared clock only up to
# the south copy's clock pin, while flat timing credits it up to the split
# inside that copy. That credit is no property of the views' arcs, and
# abutment_hold.tcl times those paths flat with it.
set sta_crpr_enabled 0

# FLAT_PATH names one pin: the session then prints the worst setup path
# through it in full and ends, to trace a difference that the comparison
# reports; it compares nothing. FLAT_SCAN_EN_FREE=1 first takes scan enable
# out of case analysis, as the views are written.
if {[info exists ::env(FLAT_PATH)]} {
  if {[info exists ::env(FLAT_SCAN_EN_FREE)] && $::env(FLAT_SCAN_EN_FREE) eq "1"} {
    unset_case_analysis [get_ports scan_en]
  }
  set pins [get_pins $::env(FLAT_PATH)]
  if {[llength $pins] != 1} {
    error "flat_timing: FLAT_PATH $::env(FLAT_PATH) names [llength $pins] pins"
  }
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2
  exit
}

# ----------------------------------------------------------------------------
# Port timing of each copy
# ----------------------------------------------------------------------------

# Worst setup and hold slack of the paths through each signal pin of each
# copy. Paths through the pair's own buffers and wires are alike on both
# sides, so a difference is the view's.
proc worst_slack {pin delay} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

set clock_pins {core_clk ring_clk core_clk_out ring_clk_out}
set scan_pins   {scan_in* scan_out* scan_en scan_en_out}

proc is_scan_pin {port} {
  foreach pattern $::scan_pins {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

set rows {}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    set port [get_name $pin]
    if {$port in {VDD VSS} || $port in $clock_pins} {
      continue
    }
    if {[is_scan_pin $port] != ($mode eq "shift")} {
      continue
    }
    lappend rows [list setup $name [worst_slack $name max]]
    lappend rows [list hold $name [worst_slack $name min]]
  }
}

# ----------------------------------------------------------------------------
# Clock latency of each copy
# ----------------------------------------------------------------------------

# Earliest and latest clock arrival at each copy's registers and memories,
# from the pair's clock ports. Flat timing reads them at the register pins.
# With the views they are the arrival at the copy's clock pin plus the clock
# tree arcs of the model, at the slew that reaches that pin.
proc clock_tree_value {lib_file pin_name type slew} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "flat_timing: no pin $pin_name in $lib_file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set at [string first "timing_type : $type;" $group]
  if {$at < 0} {
    error "flat_timing: no $type arc on $pin_name in $lib_file"
  }
  set arc [string range $group $at end]
  if {![regexp {cell_rise\(([^)]*)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $arc -> template index values]} {
    error "flat_timing: unread $type arc on $pin_name in $lib_file"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {$index eq ""} {
    set template_at [string first "lu_table_template($template)" $text]
    if {$template_at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $template_at [expr {$template_at + 400}]] -> index]} {
      error "flat_timing: no index of template $template in $lib_file"
    }
  }
  set index [split [string map {" " ""} $index] ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  error "flat_timing: $type arc on $pin_name in $lib_file has one index and several values"
}

# The model's clock tree arcs hold the latency without derates, while flat
# timing derates every clock cell and wire, so both sides read latency with
# the derates taken off.
if {$mode eq "func"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach copy $copies clock_names {{core_clk ring_clk} {core_clk_c1 ring_clk_c1}} {
    foreach clock_pin {core_clk ring_clk} clock $clock_names {
      if {$side eq "flat"} {
        set earliest ""
        set latest ""
        foreach sink [all_registers -clock [get_clocks $clock] -clock_pins] {
          if {![string match $copy/* [get_full_name $sink]]} {
            continue
          }
          set early [get_property $sink arrival_min_rise]
          set late [get_property $sink arrival_max_rise]
          if {$earliest eq "" || $early < $earliest} {
            set earliest $early
          }
          if {$latest eq "" || $late > $latest} {
            set latest $late
          }
        }
        if {$earliest eq ""} {
          error "flat_timing: no register of $copy on $clock"
        }
      } else {
        set pin [get_pins $copy/$clock_pin]
        set slew [get_property $pin slew_max_rise]
        set earliest [expr {[get_property $pin arrival_min_rise] + [clock_tree_value $block_lib $clock_pin min_clock_tree_path $slew]}]
        set latest [expr {[get_property $pin arrival_max_rise] + [clock_tree_value $block_lib $clock_pin max_clock_tree_path $slew]}]
      }
      lappend rows [list latency_min $copy/$clock_pin [format %.2f $earliest]]
      lappend rows [list latency_max $copy/$clock_pin [format %.2f $latest]]
    }
  }

  # Mean clock arrival at each copy's registers, midway between early and
  # late at each, memories left out. The constraints type these in as the
  # source latency of the outside clocks, and the views side compares those.
  foreach copy $copies clock_names {{core_clk ring_clk} {core_clk_c1 ring_clk_c1}} index {0 1} {
    foreach clock $clock_names outside [list core_clk_c${index}_io ring_clk_c${index}_io] {
      if {$side eq "flat"} {
        set total 0.0
        set count 0
        foreach sink [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
          set instance [get_cells -of_objects $sink]
          if {![string match $copy/* [get_full_name $sink]] || [get_property $instance ref_name] in $macro_cells} {
            continue
          }
          set total [expr {$total + ([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2.0}]
          incr count
        }
        if {$count == 0} {
          error "flat_timing: no register of $copy on $clock"
        }
        set mean [expr {$total / $count}]
      } else {
        set mean [dict get $outside_arrival $outside]
      }
      lappend rows [list outside $outside [format %.2f $mean]]
    }
  }

  # Forwarded clocks at the pair's north edge, through both feedthroughs
  foreach port {core_clk_out ring_clk_out} {
    lappend rows [list forwarded $port [format %.2f [get_property [get_ports $port] arrival_max_rise]]]
  }

  # Feedthrough of each copy, from its clock pin to the clock pin north of it
  foreach copy $copies north [list [lindex $copies 1]/%s %s_out] {
    foreach clock_pin {core_clk ring_clk} {
      set from [get_pins $copy/$clock_pin]
      set to [format $north $clock_pin]
      set to [expr {[string match */* $to] ? [get_pins $to] : [get_ports $to]}]
      foreach edge {rise fall} {
        set delay [expr {[get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge]}]
        lappend rows [list feedthrough_$edge $copy/$clock_pin [format %.2f $delay]]
      }
    }
  }
}

set handle [open $rows_file w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
puts "flat_timing: [llength $rows] rows of the $side side in $mode mode at $role in $rows_file"

if {$side eq "flat"} {
  exit
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat_file $out_dir/flat_timing_${run_name}_flat.tsv
if {![file exists $flat_file]} {
  error "flat_timing: run the flat side first, $flat_file is missing"
}
set handle [open $flat_file r]
set flat_rows {}
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] kind object value
  dict set flat_rows "$kind $object" $value
}
close $handle

# A shift-mode difference that signoff/pending lists under flat_timing_shift
# is reported as listed, not as a miss, while the views are pessimistic and
# within the listed figure (ps, the first word after the key).
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
set listed_limit 0.0
if {$mode eq "shift" && [file exists $pending_file]} {
  set handle [open $pending_file r]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "flat_timing_shift"} {
      if {![string is double -strict [lindex $line 1]]} {
        error "flat_timing: the pending row flat_timing_shift has no figure in ps"
      }
      set listed_limit [lindex $line 1]
    }
  }
  close $handle
}

set report_file $out_dir/flat_timing_$run_name.txt
set report [open $report_file w]
set misses 0
set listed 0
set compared 0
set untimed 0
set worst 0.0
set lines {}
foreach row $rows {
  lassign $row kind object view_value
  if {![dict exists $flat_rows "$kind $object"]} {
    lappend lines [format "%-12s %-28s %10s %10s %8s  %s" $kind $object "-" $view_value "-" "MISS (no flat row)"]
    incr misses
    continue
  }
  set flat_value [dict get $flat_rows "$kind $object"]
  dict unset flat_rows "$kind $object"
  if {$flat_value eq "none" && $view_value eq "none"} {
    incr untimed
    continue
  }
  if {$flat_value eq "none" || $view_value eq "none"} {
    lappend lines [format "%-12s %-28s %10s %10s %8s  %s" $kind $object $flat_value $view_value "-" "MISS (timed on one side)"]
    incr misses
    continue
  }
  set difference [expr {$view_value - $flat_value}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  set verdict [expr {abs($difference) <= $tolerance ? "" : "MISS"}]
  if {$verdict eq "MISS" && $difference < 0 && -$difference <= $listed_limit} {
    set verdict LISTED
  }
  if {$verdict ne "" || $kind in {latency_min latency_max outside forwarded feedthrough_rise feedthrough_fall}} {
    lappend lines [format "%-12s %-28s %10.2f %10.2f %8.2f  %s" $kind $object $flat_value $view_value $difference $verdict]
  }
  if {$verdict eq "MISS"} {
    incr misses
  } elseif {$verdict eq "LISTED"} {
    incr listed
  }
}
foreach key [dict keys $flat_rows] {
  lappend lines [format "%-12s %-28s %10s %10s %8s  %s" {*}$key [dict get $flat_rows $key] "-" "-" "MISS (no view row)"]
  incr misses
}

puts $report "Flat timing against the views in $mode mode at $role ($kit_corner), tolerance $tolerance ps"
puts $report [format "%-12s %-28s %10s %10s %8s  %s" kind object flat view view-flat result]
foreach line $lines {
  puts $report $line
}
puts $report [format "flat_timing: %s %s: %d rows compared, %d untimed on both sides, %d misses, %d listed in %s, worst difference %.2f ps" \
  $mode $role $compared $untimed $misses $listed $pending_file $worst]
close $report

set handle [open $report_file r]
puts -nonewline [read $handle]
close $handle

if {$compared == 0} {
  puts "flat_timing: nothing was compared"
  exit 1
}
if {$misses > 0} {
  exit 1
}
