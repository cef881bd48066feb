# ============================================================================
# column_timing.tcl  Static timing of four abutted copies from views
# ============================================================================

# One session a corner and mode, because each Liberty view of the block holds
# one corner.

source flow/settings.tcl

set role      $::env(COLUMN_ROLE)
set mode      $::env(COLUMN_MODE)
set out_dir   $::env(COLUMN_OUT)
set views_dir $::env(COLUMN_VIEWS)
set netlist   $::env(COLUMN_NETLIST)

dict set corner_files typical TT
if {![dict exists $corner_files $role]} {
  error "column_timing: COLUMN_ROLE is slow, typical or fast, not $role"
}
if {$mode ni {func shift}} {
  error "column_timing: COLUMN_MODE is func or shift, not $mode"
}

set kit_corner [dict get $corner_files $role]
set block_lef  $views_dir/rsse.lef
set block_lib  [expr {[info exists ::env(COLUMN_BLOCK_LIB)] ? $::env(COLUMN_BLOCK_LIB) : "$views_dir/rsse_$kit_corner.lib"}]
set sdc_file   constraints/rsse_column_$mode.sdc
set run_name   ${mode}_$role
set instances  {u_copy0 u_copy1 u_copy2 u_copy3}

foreach path [list $block_lef $block_lib $netlist $sdc_file] {
  if {![file exists $path]} {
    error "column_timing: $path is missing"
  }
}
file mkdir $out_dir

# Every figure goes into rows (kind, object, value) and the report, and every
# slack below zero or figure that cannot be read into problems.
set rows {}
set lines {}
set problems {}

proc note {text} {
  lappend ::lines $text
}

proc problem {text} {
  lappend ::problems $text
  lappend ::lines "PROBLEM $text"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's cells are read for the chip's port drivers alone.
set corners $role
source flow/libs.tcl
read_lef $block_lef
read_liberty -corner $role $block_lib
read_verilog $netlist
link_design rsse_column
set_thread_count $threads

set ::env(SIGNOFF_ROLE) $role
read_sdc $sdc_file
set_propagated_clock [get_clocks {core_clk ring_clk core_clk_out ring_clk_out}]

set period [get_property [get_clocks core_clk] period]

# ----------------------------------------------------------------------------
# Seams
# ----------------------------------------------------------------------------

# Worst setup and hold at the south pins of each upper copy, by signal
# group. Ring, sync and scan paths must start in the copy below. Scan enable
# and ring reset start at the column's own port and pass the feedthroughs
# of every copy below.
set seam_groups {
  ring       {ring_in[*]}  copy
  sync       {sync_in}     copy
  scan       {scan_in[*]}  copy
  scan_en    {scan_en}     scan_en
  ring_rst_n {ring_rst_n}  ring_rst_n
}

# Paths that the constraints leave untimed on purpose: scan enable is
# constant in each mode, the reset pins carry no hold check, and the scan
# paths from a core clock latch into the ring domain above have no hold
# check in functional mode.
proc expected_untimed {group check mode cross_clock} {
  if {$group eq "scan_en"} {
    return "constant in this mode"
  }
  if {$group eq "ring_rst_n" && $check eq "hold"} {
    return "asynchronous, no hold check"
  }
  if {$group eq "scan" && $check eq "hold" && $mode eq "func" && $cross_clock} {
    return "between asynchronous clocks, no hold check"
  }
  return ""
}

proc worst_path {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

note "Seams, worst slack at the south pins of the upper copy (ps)"
note [format "%-6s %-11s %6s %10s %10s  %s" seam group pins setup hold note]
for {set seam 1} {$seam < [llength $instances]} {incr seam} {
  set copy [lindex $instances $seam]
  set below [lindex $instances [expr {$seam - 1}]]
  foreach {group pattern source} $seam_groups {
    set pins [get_pins -quiet $copy/$pattern]
    if {[llength $pins] == 0} {
      problem "seam $seam $group: no pin $copy/$pattern"
      continue
    }
    set worst [dict create setup "" hold ""]
    set remark ""
    foreach pin $pins {
      set name [get_full_name $pin]
      set cross_clock 0
      foreach check {setup hold} delay {max min} {
        set end [worst_path $pin $delay]
        if {$end eq ""} {
          set reason [expected_untimed $group $check $mode $cross_clock]
          if {$reason eq ""} {
            problem "seam $seam $group: no $check path through $name"
          } else {
            set remark $reason
          }
          continue
        }
        set start [get_full_name [get_property $end startpoint]]
        set expected [expr {$source eq "copy" ? "$below/*" : $source}]
        if {![string match $expected $start]} {
          problem "seam $seam $group: $check path through $name starts at $start"
        }
        set launch_clock [get_property $end startpoint_clock]
        if {$check eq "setup" && $launch_clock ne ""} {
          set cross_clock [expr {[get_name $launch_clock] ne [get_name [get_property $end endpoint_clock]]}]
        }
        set slack [get_property $end slack]
        set previous [dict get $worst $check]
        if {$previous eq "" || $slack < $previous} {
          dict set worst $check $slack
        }
      }
    }
    set figures {}
    foreach check {setup hold} {
      set value [dict get $worst $check]
      if {$value eq ""} {
        lappend figures "-"
        lappend rows [list seam_$check seam${seam}_$group none]
      } else {
        lappend figures [format %.2f $value]
        lappend rows [list seam_$check seam${seam}_$group [format %.2f $value]]
        if {$value < 0} {
          problem "seam $seam $group: $check slack [format %.2f $value] ps"
        }
      }
    }
    note [format "%-6s %-11s %6d %10s %10s  %s" $seam $group [llength $pins] {*}$figures $remark]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain enters copy 0 from the tester, crosses the three seams from a
# lockup latch of one copy to the first flop of the next, and leaves copy 3
# for the tester.
if {$mode eq "shift"} {
  note ""
  note "Scan chains in shift mode, slack of each link (ps)"
  set header [format "%-6s" chain]
  set links [list entry u_copy0 seam1 u_copy1 seam2 u_copy2 seam3 u_copy3 exit ""]
  foreach {link copy} $links {
    append header [format " %10s %10s" "$link setup" hold]
  }
  note $header
  for {set chain 0} {$chain < 8} {incr chain} {
    set line [format "%-6d" $chain]
    foreach {link copy} $links {
      set pin [expr {$copy eq "" ? [get_ports scan_out\[$chain\]] : [get_pins $copy/scan_in\[$chain\]]}]
      foreach check {setup hold} delay {max min} {
        set end [worst_path $pin $delay]
        if {$end eq ""} {
          problem "chain $chain $link: no $check path"
          append line [format " %10s" -]
          continue
        }
        set slack [get_property $end slack]
        lappend rows [list chain_$check chain${chain}_$link [format %.2f $slack]]
        append line [format " %10.2f" $slack]
        if {$slack < 0} {
          problem "chain $chain $link: $check slack [format %.2f $slack] ps"
        }
      }
    }
    note $line
  }

  # One seam path in full, launched by the lockup latch at the end of chain 0
  set end [worst_path [get_pins u_copy1/scan_in\[0\]] max]
  if {$end ne ""} {
    with_output_to_variable path_text {
      report_checks -to [get_pins u_copy1/scan_in\[0\]] -path_delay max
    }
    note ""
    note "Chain 0 across seam 1, setup"
    foreach text_line [split [string trim $path_text] \n] {
      note "  $text_line"
    }
  }
}

# ----------------------------------------------------------------------------
# Pulse width and period checks of the views
# ----------------------------------------------------------------------------

# The views carry a minimum pulse width and a minimum period at each clock
# pin, which are checked here against the derated clock edges.
with_output_to_variable check_text {
  report_check_types -min_pulse_width -min_period
}
set width_rows 0
set period_rows 0
note ""
note "Pulse width and period checks of the views, worst pin (ps)"
foreach text_line [split $check_text \n] {
  if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $text_line -> pin phase required actual slack]} {
    incr width_rows
    lappend rows [list view_pulse_width "$pin $phase" $slack]
    note [format "  pulse width  %-18s %-4s required %8.2f actual %8.2f slack %8.2f" $pin $phase $required $actual $slack]
    if {$slack < 0} {
      problem "pulse width at $pin ($phase): slack $slack ps"
    }
  } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)} $text_line -> pin clock_period min_period slack]} {
    incr period_rows
    lappend rows [list view_min_period $pin $slack]
    note [format "  min period   %-18s      period   %8.2f minimum %8.2f slack %8.2f" $pin $clock_period $min_period $slack]
    if {$slack < 0} {
      problem "minimum period at $pin: slack $slack ps"
    }
  }
}
if {$width_rows == 0 || $period_rows == 0} {
  problem "no pulse width or period check was read from the views"
}

# ----------------------------------------------------------------------------
# Whole column
# ----------------------------------------------------------------------------

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set setup_tns   [sta::total_negative_slack -max]
set hold_tns    [sta::total_negative_slack -min]
lappend rows [list column worst_setup [format %.2f $worst_setup]]
lappend rows [list column worst_hold [format %.2f $worst_hold]]
note ""
note [format "Whole column: worst setup %.2f ps (TNS %.2f), worst hold %.2f ps (TNS %.2f)" \
  $worst_setup $setup_tns $worst_hold $hold_tns]
foreach delay {max min} check {setup hold} value [list $worst_setup $worst_hold] {
  if {$value < 0} {
    with_output_to_variable path_text {
      report_checks -path_delay $delay -group_path_count 5 -format end
    }
    problem "column $check slack [format %.2f $value] ps"
    foreach text_line [split [string trim $path_text] \n] {
      note "  $text_line"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arcs of the view
# ----------------------------------------------------------------------------

# A one-dimensional arc of a clock pin of the view (a clock tree path), read
# at the given slew
set handle [open $block_lib r]
set lib_text [read $handle]
close $handle

proc view_arc {pin_name type edge slew} {
  set start [string first "pin(\"$pin_name\")" $::lib_text]
  if {$start < 0} {
    return ""
  }
  set stop [string first "\n    pin(" $::lib_text [expr {$start + 1}]]
  set group [string range $::lib_text $start $stop]
  set at [string first "timing_type : $type;" $group]
  if {$at < 0} {
    return ""
  }
  set arc [string range $group $at end]
  set pattern cell_$edge
  append pattern {\(([^)]*)\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}
  if {![regexp $pattern $arc -> template index values]} {
    return ""
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {$index eq ""} {
    set at [string first "lu_table_template($template)" $::lib_text]
    if {$at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $::lib_text $at [expr {$at + 400}]] -> index]} {
      return ""
    }
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values]} {
    return ""
  }
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$slew <= [lindex $index $i]} {
      break
    }
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# The clock tree arcs hold the latency without derates, so the clock figures
# below are read with the derates taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The pin at which a copy's clock leaves it: the next copy's clock pin, or
# the column's own output at the top
proc north_of {index clock_pin} {
  if {$index == [llength $::instances] - 1} {
    return [get_ports ${clock_pin}_out]
  }
  return [get_pins [lindex $::instances [expr {$index + 1}]]/$clock_pin]
}

# ----------------------------------------------------------------------------
# Clock latency of each copy
# ----------------------------------------------------------------------------

# Earliest and latest clock arrival at each copy's registers: the arrival at
# its clock pin through the feedthroughs below, plus the clock tree arcs of
# the view at the slew that reaches the pin.
note ""
note "Clock latency of each copy from the column's clock ports, no derate (ps)"
note [format "%-18s %9s %9s %8s %9s %9s %9s %9s" pin pin_min pin_max slew tree_min tree_max reg_min reg_max]
foreach copy $instances {
  foreach clock_pin {core_clk ring_clk} {
    set pin [get_pins $copy/$clock_pin]
    set slew [get_property $pin slew_max_rise]
    set pin_min [get_property $pin arrival_min_rise]
    set pin_max [get_property $pin arrival_max_rise]
    set tree_min [view_arc $clock_pin min_clock_tree_path rise $slew]
    set tree_max [view_arc $clock_pin max_clock_tree_path rise $slew]
    if {$tree_min eq "" || $tree_max eq ""} {
      problem "no clock tree arc on $clock_pin in $block_lib"
      continue
    }
    set register_min [expr {$pin_min + $tree_min}]
    set register_max [expr {$pin_max + $tree_max}]
    lappend rows [list latency_min $copy/$clock_pin [format %.2f $register_min]]
    lappend rows [list latency_max $copy/$clock_pin [format %.2f $register_max]]
    note [format "%-18s %9.2f %9.2f %8.2f %9.2f %9.2f %9.2f %9.2f" $copy/$clock_pin \
      $pin_min $pin_max $slew $tree_min $tree_max $register_min $register_max]
  }
}

# Each copy's outside clock stands one step above the copy below. The step
# typed into the constraints must match the feedthrough that the views
# give, taken midway between the early and late arcs.
note ""
note "Outside clock steps against the feedthroughs (ps)"
set tolerance 10.0
foreach clock_pin {core_clk ring_clk} domain {core ring} {
  set base_pin [get_pins u_copy0/$clock_pin]
  set base [expr {([get_property $base_pin arrival_min_rise] + [get_property $base_pin arrival_max_rise]) / 2.0}]
  for {set index 1} {$index < [llength $instances]} {incr index} {
    set pin [get_pins [lindex $instances $index]/$clock_pin]
    set offset [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - $base}]
    set typed [expr {$index * [dict get $outside_arrival ${domain}_step]}]
    set difference [expr {$typed - $offset}]
    lappend rows [list outside_step [lindex $instances $index]/$clock_pin [format %.2f $difference]]
    set verdict [expr {abs($difference) <= $tolerance ? "" : "MISS"}]
    note [format "  %-18s typed %8.2f views %8.2f difference %7.2f %s" [lindex $instances $index]/$clock_pin \
      $typed $offset $difference $verdict]
    if {$verdict ne ""} {
      problem "outside clock step of [lindex $instances $index]/$clock_pin is [format %.2f $difference] ps off"
    }
  }
}

# ----------------------------------------------------------------------------
# Feedthroughs
# ----------------------------------------------------------------------------

note ""
note "Clock feedthroughs, clock pin to the pin north of it, late and early arcs (ps)"
note [format "%-18s %9s %9s %9s %9s %9s" pin rise fall fall-rise early_rise early_fall]
foreach clock_pin {core_clk ring_clk} {
  for {set index 0} {$index < [llength $instances]} {incr index} {
    set from [get_pins [lindex $instances $index]/$clock_pin]
    set to [north_of $index $clock_pin]
    set figures {}
    foreach arrival {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend figures [expr {[get_property $to $arrival] - [get_property $from $arrival]}]
    }
    lassign $figures rise fall early_rise early_fall
    set object [lindex $instances $index]/$clock_pin
    lappend rows [list feedthrough_rise $object [format %.2f $rise]]
    lappend rows [list feedthrough_fall $object [format %.2f $fall]]
    note [format "%-18s %9.2f %9.2f %9.2f %9.2f %9.2f" $object $rise $fall [expr {$fall - $rise}] $early_rise $early_fall]
  }
}

# ----------------------------------------------------------------------------
# Duty cycle of the core clock
# ----------------------------------------------------------------------------

# The high phase at a pin runs from the rising to the falling arrival, both
# through the same late arcs. Copy 3 sees the clock after three
# feedthroughs, and its registers after its own clock tree as well.
set pulse {}
foreach copy {u_copy0 u_copy3} {
  set pin [get_pins $copy/core_clk]
  set high [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
  dict set pulse $copy high $high
  dict set pulse $copy low [expr {$period - $high}]
}
set growth [expr {[dict get $pulse u_copy3 high] - [dict get $pulse u_copy0 high]}]
lappend rows [list duty_loss u_copy3/core_clk [format %.2f [expr {abs($growth)}]]]
note ""
note "Duty cycle of core_clk, period [format %.1f $period] ps, no derate"
foreach copy {u_copy0 u_copy3} {
  note [format "  %-18s high %8.2f low %8.2f" $copy/core_clk [dict get $pulse $copy high] [dict get $pulse $copy low]]
}
note [format "  change of the high phase over three copies %.2f ps (%.2f%% of the period)" $growth [expr {100.0 * $growth / $period}]]

# Copy 3's own tree moves the two edges apart as well. The view gives the
# earliest and latest register of each edge, taken here as the same two
# registers.
set pin [get_pins u_copy3/core_clk]
set rise_slew [get_property $pin slew_max_rise]
set fall_slew [get_property $pin slew_max_fall]
set distortions {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set tree_rise [view_arc core_clk $type rise $rise_slew]
  set tree_fall [view_arc core_clk $type fall $fall_slew]
  if {$tree_rise eq "" || $tree_fall eq ""} {
    problem "no $type arc on core_clk in $block_lib"
    continue
  }
  lappend distortions [expr {$tree_fall - $tree_rise}]
}
if {[llength $distortions] == 2} {
  set register_high [expr {[dict get $pulse u_copy3 high] + min([lindex $distortions 0], [lindex $distortions 1])}]
  set register_low [expr {[dict get $pulse u_copy3 low] - max([lindex $distortions 0], [lindex $distortions 1])}]
  note [format "  copy 3 registers   high %8.2f low %8.2f (tree fall less rise %.2f earliest, %.2f latest)" \
    $register_high $register_low {*}$distortions]
} else {
  set register_high ""
  set register_low ""
}

# ----------------------------------------------------------------------------
# Pulse width of the registers and memories of copy 3
# ----------------------------------------------------------------------------

# Every sequential cell of the kit that the block's flow may place, read at
# the clock slew that the specification's loop budget assumes, because the
# views give no slew at the registers. The rise constraint bounds the high
# phase and the fall constraint the low phase.
set register_slew 40.0

proc kit_table {text slew} {
  if {![regexp {index_1 \("([^"]*)"\);\s*values \(\s*\\?\s*"([^"]*)"} $text -> index values]} {
    return ""
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$slew <= [lindex $index $i]} {
      break
    }
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc placeable {cell} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

set widths {}
foreach vt {LVT RVT SLVT} {
  set kit_file $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  set handle [open $kit_file r]
  set text [read $handle]
  close $handle
  set at 0
  while {[regexp -start $at -indices {\n  cell \(([A-Za-z0-9_]+)\)} $text match name_range]} {
    set cell [string range $text {*}$name_range]
    set next [string first "\n  cell (" $text [expr {[lindex $match 1] + 1}]]
    set stop [expr {$next < 0 ? [string length $text] : $next}]
    set at [lindex $match 1]
    if {![placeable $cell]} {
      continue
    }
    set group [string range $text [lindex $match 0] $stop]
    set found 0
    set width {}
    set from 0
    while {[set from [string first "timing_type : min_pulse_width;" $group $from]] >= 0} {
      set end [string first "timing_type" $group [expr {$from + 1}]]
      set power [string first "internal_power" $group $from]
      if {$end < 0 || ($power >= 0 && $power < $end)} {
        set end $power
      }
      set arc [string range $group $from [expr {$end < 0 ? "end" : $end}]]
      foreach edge {rise fall} {
        set edge_at [string first "${edge}_constraint" $arc]
        if {$edge_at < 0} {
          continue
        }
        set value [kit_table [string range $arc $edge_at end] $register_slew]
        if {$value eq ""} {
          problem "unread pulse width table of $cell in $kit_file"
          continue
        }
        incr found
        if {![dict exists $width $edge] || $value > [dict get $width $edge]} {
          dict set width $edge $value
        }
      }
      incr from
    }
    if {$found > 0} {
      dict set widths $cell $width
    }
  }
}

# The memories' Liberty gives a minimum period and no pulse width. Half the
# minimum period stands in for the pulse width of each phase, an estimate.
set memory_widths {}
foreach macro $macro_cells {
  set handle [open $platform_dir/lib/NLDM/$macro.lib r]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
    problem "no time unit in the Liberty of $macro"
    continue
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {[string first min_pulse_width $text] >= 0} {
    problem "the Liberty of $macro has a pulse width, which this run does not read"
  }
  set minimum ""
  foreach {match value} [regexp -all -inline {min_period\s*:\s*([0-9.]+)} $text] {
    set value [expr {$value * $scale}]
    if {$minimum eq "" || $value > $minimum} {
      set minimum $value
    }
  }
  if {$minimum eq ""} {
    problem "no minimum period in the Liberty of $macro"
    continue
  }
  dict set memory_widths $macro $minimum
}

note ""
note "Pulse width at the registers and memories of copy 3 (ps)"
if {[dict size $widths] == 0} {
  problem "no pulse width of a kit register was read"
} elseif {$register_high ne ""} {
  foreach phase {high low} edge {rise fall} actual [list $register_high $register_low] {
    set worst_cell ""
    set required 0.0
    dict for {cell width} $widths {
      if {[dict exists $width $edge] && [dict get $width $edge] > $required} {
        set required [dict get $width $edge]
        set worst_cell $cell
      }
    }
    set slack [expr {$actual - $required}]
    lappend rows [list kit_pulse_width $phase [format %.2f $slack]]
    note [format "  %-4s phase %8.2f against %-22s %7.2f at %.0f ps slew, slack %8.2f (%d kit cells)" \
      $phase $actual $worst_cell $required $register_slew $slack [dict size $widths]]
    if {$slack < 0} {
      problem "$phase phase at copy 3's registers: slack [format %.2f $slack] ps against $worst_cell"
    }
  }
}
dict for {macro minimum} $memory_widths {
  if {$register_high eq ""} {
    continue
  }
  set high_slack [expr {$register_high - $minimum / 2.0}]
  set low_slack [expr {$register_low - $minimum / 2.0}]
  lappend rows [list memory_pulse_width "$macro high" [format %.2f $high_slack]]
  lappend rows [list memory_pulse_width "$macro low" [format %.2f $low_slack]]
  note [format "  %-22s half its minimum period %7.2f, slack high %8.2f low %8.2f (estimate)" \
    $macro [expr {$minimum / 2.0}] $high_slack $low_slack]
  foreach phase {high low} slack [list $high_slack $low_slack] {
    if {$slack < 0} {
      problem "$phase phase at copy 3's $macro: slack [format %.2f $slack] ps"
    }
  }
  if {$period < $minimum} {
    problem "period [format %.1f $period] ps under the minimum period of $macro"
  }
}

# Kit values of the sequential masters that the routed block holds, for the
# record. The check above takes every cell that the flow may place.
set block_masters {
  SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L DLLx1_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}
foreach cell $block_masters {
  if {![dict exists $widths $cell]} {
    problem "no pulse width of $cell was read"
    continue
  }
  set figures {}
  foreach edge {rise fall} {
    if {[dict exists $widths $cell $edge]} {
      lappend figures [format %.2f [dict get $widths $cell $edge]]
    } else {
      lappend figures -
    }
  }
  note [format "  %-22s high %7s low %7s" $cell {*}$figures]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $out_dir/column_timing_$run_name.tsv w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set summary [format "column_timing: %s %s: %d rows, %d problems, worst setup %.2f ps, worst hold %.2f ps" \
  $mode $role [llength $rows] [llength $problems] $worst_setup $worst_hold]
set report_file $out_dir/column_timing_$run_name.txt
set handle [open $report_file w]
puts $handle "Column of four copies in $mode mode at $role ($kit_corner), views [file normalize $block_lib]"
puts $handle ""
puts $handle [join $lines \n]
puts $handle ""
puts $handle $summary
close $handle

set handle [open $report_file r]
puts -nonewline [read $handle]
close $handle

if {[llength $problems] > 0} {
  exit 1
}
