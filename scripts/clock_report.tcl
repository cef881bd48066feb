# ============================================================================
# clock_report.tcl  Clock tree insertion delay and skew at one corner
# ============================================================================

# Run once per corner, because a session that holds several corners mixes
# their latencies. CLOCK_ROLE is slow, typical or fast, CLOCK_DEF the layout,
# CLOCK_SPEF its parasitics where they exist and CLOCK_OUT the report file.

source flow/settings.tcl

set role      $::env(CLOCK_ROLE)
set def_file  $::env(CLOCK_DEF)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set out_file  [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : ""}]
set sdc_file  constraints/rsse_func.sdc
set clocks    {core_clk ring_clk}

set insertion_limit 380.0
set skew_limit      60.0

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

puts "clock_report: $def_file at the $role corner"
if {$role ni {slow typical fast}} {
  fail "CLOCK_ROLE is slow, typical or fast, not $role"
}
if {$out_file eq ""} {
  fail "CLOCK_OUT names no report file"
}
foreach path [concat $def_file $sdc_file $spef_file] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

set kit_corner [dict get {slow SS typical TT fast FF} $role]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
}

# The macros have one typical view, so figures at their clock pins are
# estimates at the slow and fast corners.
foreach macro $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_def $def_file
set ::env(SIGNOFF_ROLE) $role
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Tree figures are nominal. The 5% derates belong to the timing checks.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  # Extracted wires reach timing only when read back as SPEF, which is
  # written beside the report for that. The kit has one set of extraction
  # rules, so every corner gets the same wires.
  set extracted [file rootname $out_file].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: parasitics $parasitics"

# A driver without parasitics would time its net as a bare pin, so every
# driver of a clock network must carry them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Sinks are found from the clock port through buffers, inverters and clock
# gates. Any other cell on the way is an error, so an unknown sink can never
# drop out of the figures.
proc clock_sinks {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set sinks {}
  set drivers [list $port_name]
  set repeaters 0
  set gates 0
  set fanout 0
  set pending [list [$bterm getNet]]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        incr repeaters
        lappend pending [[$inst findITerm Y] getNet]
        lappend drivers [$inst getName]/Y
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        incr gates
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          lappend drivers [$inst getName]/GCLK
        }
      } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} $master] && $pin eq "CLK"} {
        lappend sinks [list [$inst getName]/$pin register]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list [$inst getName]/$pin sram]
      } else {
        error "$port_name reaches [$inst getName]/$pin ($master), which is neither a repeater, a clock gate nor a sink"
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  return [list $sinks $repeaters $gates $fanout $drivers]
}

proc pin_value {pin_name property} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $pin_name"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at $pin_name"
  }
  return $value
}

proc spread {delays} {
  set sorted [lsort -real $delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
  return [list [llength $delays] [lindex $sorted 0] [lindex $sorted end] $mean \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# A net of the network with more loads than this has no tree below it.
set tree_fanout_limit 200

set failures {}
set rows {}
set networks {}
foreach clock $clocks {
  if {[catch {clock_sinks $clock} network]} {
    lappend failures "$clock: $network"
    continue
  }
  lassign $network sinks repeaters gates fanout drivers
  if {[llength $sinks] == 0} {
    lappend failures "$clock: no sinks"
    continue
  }
  set bare [lmap driver $drivers {
    expr {[dict exists $unannotated [string map {\\ {}} $driver]] ? $driver : [continue]}
  }]
  if {[llength $bare] > 0} {
    lappend failures "$clock: [llength $bare] drivers of the clock network have no parasitics, first [lindex $bare 0]"
  }
  if {$fanout > $tree_fanout_limit} {
    lappend failures "$clock: no clock tree, a net of the clock network drives $fanout pins"
  }

  # Every sink takes its data at the rising edge, the lockup latches
  # included, which close then. The limits are held against the late
  # arrivals. The earliest early arrival is printed for information only,
  # because the early and late slews of the common path that it adds are
  # removed as reconvergence pessimism in a timing check.
  set delays {}
  set kind_delays {register {} sram {}}
  set slew 0.0
  set earliest ""
  if {[catch {
    set root [pin_value $clock arrival_max_rise]
    set early_root [pin_value $clock arrival_min_rise]
    foreach sink $sinks {
      lassign $sink pin kind
      set delay [expr {[pin_value $pin arrival_max_rise] - $root}]
      lappend delays $delay
      dict lappend kind_delays $kind $delay
      set slew [expr {max($slew, [pin_value $pin slew_max_rise])}]
      set early [expr {[pin_value $pin arrival_min_rise] - $early_root}]
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
  } message]} {
    lappend failures "$clock: $message"
    continue
  }
  lappend networks [list $clock $repeaters $gates $fanout $slew $earliest]

  lassign [spread $delays] count shortest longest mean skew
  lappend rows [list $clock all {*}[spread $delays]]
  foreach kind {register sram} {
    if {[llength [dict get $kind_delays $kind]] > 0} {
      lappend rows [list $clock $kind {*}[spread [dict get $kind_delays $kind]]]
    }
  }
  if {$longest > $insertion_limit} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $clock $longest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set parts {}
    foreach {kind label} {register registers sram {SRAM clock pins}} {
      if {[llength [dict get $kind_delays $kind]] > 0} {
        lassign [spread [dict get $kind_delays $kind]] part_count part_shortest part_longest
        lappend parts [format "%s %.1f to %.1f ps" $label $part_shortest $part_longest]
      }
    }
    lappend failures [format "%s: skew %.1f ps over its %d sinks exceeds %.0f ps (%s)" \
      $clock $skew $count $skew_limit [join $parts ", "]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-9s %-8s %-9s %7s %9s %9s %9s %8s" clock corner sinks count min_ps max_ps mean_ps skew_ps]
foreach row $rows {
  lassign $row clock kind count shortest longest mean skew
  lappend lines [format "%-9s %-8s %-9s %7d %9.1f %9.1f %9.1f %8.1f" \
    $clock $role $kind $count $shortest $longest $mean $skew]
}
lappend lines ""
lappend lines [format "%-9s %9s %6s %7s %14s %14s" clock repeaters gates fanout clock_slew_ps early_min_ps]
foreach network $networks {
  lassign $network clock repeaters gates fanout slew earliest
  lappend lines [format "%-9s %9d %6d %7d %14.1f %14.1f" $clock $repeaters $gates $fanout $slew $earliest]
}

puts ""
puts [join $lines \n]
puts ""
set handle [open $out_file w]
puts $handle "# $def_file, $role corner, parasitics $parasitics"
if {$role ne "typical"} {
  puts $handle "# Rows with SRAM clock pins are estimates, timed on the macros' typical view"
}
puts $handle [join $lines \n]
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle

foreach failure $failures {
  puts "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_report: PASS insertion delay at most $insertion_limit ps and skew over every register and SRAM clock pin at most $skew_limit ps at the $role corner, parasitics $parasitics"
