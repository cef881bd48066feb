#!/usr/bin/env tclsh
# ============================================================================
# column_compare.tcl  Column seams against flat timing of the pair
# ============================================================================

# Usage: tclsh scripts/column_compare.tcl COLUMN_DIR PAIR_FLAT_DIR OUT_FILE

if {[llength $argv] != 3} {
  puts stderr "usage: column_compare.tcl COLUMN_DIR PAIR_FLAT_DIR OUT_FILE"
  exit 2
}
lassign $argv column_dir flat_dir out_file

set missing {}

proc read_rows {path} {
  if {![file exists $path]} {
    lappend ::missing $path
    return {}
  }
  set handle [open $path r]
  set rows {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] kind object value
    dict set rows "$kind $object" $value
  }
  close $handle
  return $rows
}

# Worst hold slack by input pin in an abutment hold report of the pair
proc read_hold {path} {
  if {![file exists $path]} {
    lappend ::missing $path
    return {}
  }
  set handle [open $path r]
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(u_copy1/\S+)\s+\S+\s+\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
      dict set rows $pin $slack
    }
  }
  close $handle
  if {[dict size $rows] == 0} {
    lappend ::missing "$path (no row read)"
  }
  return $rows
}

# Smallest value of the rows whose object matches pattern
proc worst_of {rows kind pattern} {
  set worst ""
  dict for {key value} $rows {
    lassign $key row_kind object
    if {$row_kind ne $kind || ![string match $pattern $object] || $value eq "none"} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}

proc difference {a b} {
  if {$a eq "" || $b eq ""} {
    return "-"
  }
  return [format %.2f [expr {$a - $b}]]
}

set lines {}
set groups {
  func  ring {u_copy1/ring_in*}
  func  sync {u_copy1/sync_in}
  shift scan {u_copy1/scan_in*}
}

# ----------------------------------------------------------------------------
# Seams
# ----------------------------------------------------------------------------

lappend lines "Seams of the column (views) against the abutment of the pair (flat), slack in ps"
lappend lines "The pair's flat timing runs without clock credit, its abutment hold with it."
lappend lines [format "%-6s %-8s %-5s %-6s %9s %9s %9s %9s %9s %9s %9s" \
  mode corner group check seam1 seam2 seam3 pair_flat s1-flat pair_hold s1-hold]
foreach {mode group pattern} $groups {
  foreach role {slow typical fast} {
    set column [read_rows $column_dir/column_timing_${mode}_$role.tsv]
    set flat [read_rows $flat_dir/flat_timing_${mode}_${role}_flat.tsv]
    set hold {}
    if {$role ne "typical"} {
      set hold [read_hold $flat_dir/abutment_hold_${mode}_$role.txt]
    }
    foreach check {setup hold} {
      set seams {}
      foreach seam {1 2 3} {
        set key "seam_$check seam${seam}_$group"
        lappend seams [expr {[dict exists $column $key] && [dict get $column $key] ne "none" ? [dict get $column $key] : ""}]
      }
      set pair_flat [worst_of $flat $check $pattern]
      set pair_hold ""
      if {$check eq "hold"} {
        dict for {pin slack} $hold {
          if {[string match $pattern $pin] && ($pair_hold eq "" || $slack < $pair_hold)} {
            set pair_hold $slack
          }
        }
      }
      set seam1 [lindex $seams 0]
      if {$seam1 eq "" || $pair_flat eq ""} {
        lappend missing "$mode $role $group $check: no figure"
      }
      lappend lines [format "%-6s %-8s %-5s %-6s %9s %9s %9s %9s %9s %9s %9s" $mode $role $group $check \
        [figure $seam1] [figure [lindex $seams 1]] [figure [lindex $seams 2]] [figure $pair_flat] \
        [difference $seam1 $pair_flat] [figure $pair_hold] [difference $seam1 $pair_hold]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clocks of copy 0
# ----------------------------------------------------------------------------

# The pair's copy 0 is fed by its own port buffers and the column's by the
# chip's driver alone, so latencies differ by that buffer and feedthroughs by
# the slew into the pin.
lappend lines ""
lappend lines "Clocks of copy 0 and copy 1 in functional mode, no derate, in ps"
lappend lines [format "%-16s %-18s %-8s %9s %9s %9s" kind pin corner column pair_flat column-flat]
foreach role {slow typical fast} {
  set column [read_rows $column_dir/column_timing_func_$role.tsv]
  set flat [read_rows $flat_dir/flat_timing_func_${role}_flat.tsv]
  foreach {kind pin} {
    feedthrough_rise u_copy0/core_clk feedthrough_fall u_copy0/core_clk
    feedthrough_rise u_copy0/ring_clk feedthrough_fall u_copy0/ring_clk
    latency_min u_copy0/core_clk latency_max u_copy0/core_clk
    latency_min u_copy1/core_clk latency_max u_copy1/core_clk
    latency_min u_copy1/ring_clk latency_max u_copy1/ring_clk
  } {
    set key "$kind $pin"
    set ours [expr {[dict exists $column $key] ? [dict get $column $key] : ""}]
    set theirs [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
    if {$ours eq "" || $theirs eq ""} {
      lappend missing "$role $key: no figure"
    }
    lappend lines [format "%-16s %-18s %-8s %9s %9s %9s" $kind $pin $role [figure $ours] [figure $theirs] [difference $ours $theirs]]
  }
}

foreach item $missing {
  lappend lines "MISSING $item"
}
lappend lines "column_compare: [llength $missing] missing inputs or figures"

set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $missing] > 0}]
