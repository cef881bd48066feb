#!/usr/bin/env tclsh
# ============================================================================
# column_bad_view.tcl  Faulty timing view for the column checks
# ============================================================================

# Usage:
#   tclsh scripts/column_bad_view.tcl IN.lib OUT.lib delay PIN PS
#   tclsh scripts/column_bad_view.tcl IN.lib OUT.lib delay_fall PIN PS
#   tclsh scripts/column_bad_view.tcl IN.lib OUT.lib drop PIN TIMING_TYPE

if {[llength $argv] != 5} {
  puts stderr "usage: column_bad_view.tcl IN.lib OUT.lib delay|delay_fall PIN PS | drop PIN TIMING_TYPE"
  exit 2
}
lassign $argv in_file out_file action pin_name argument

proc fail {message} {
  puts stderr "column_bad_view: $message"
  exit 1
}

# Index just past the brace that closes the group opened at or after start
proc group_end {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [expr {$i + 1}]
      }
    }
  }
  fail "unclosed group at $start"
}

set handle [open $in_file r]
set text [read $handle]
close $handle

set start [string first "pin(\"$pin_name\")" $text]
if {$start < 0} {
  fail "no pin $pin_name in $in_file"
}
set end [group_end $text $start]
set group [string range $text $start [expr {$end - 1}]]
set changes 0

# ----------------------------------------------------------------------------
# Later arcs
# ----------------------------------------------------------------------------

if {$action in {delay delay_fall}} {
  set result ""
  set at 0
  while {[regexp -start $at -indices {cell_(rise|fall)\([^)]*\)\s*\{[^\}]*?values\(([^;]*)\);} $group match kind values]} {
    lassign $values from to
    if {$action eq "delay_fall" && [string range $group {*}$kind] eq "rise"} {
      append result [string range $group $at $to]
      set at [expr {$to + 1}]
      continue
    }
    set table [string range $group $from $to]
    set shifted ""
    set last 0
    foreach number [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $table] {
      lassign $number first final
      append shifted [string range $table $last [expr {$first - 1}]]
      append shifted [format %.2f [expr {[string range $table $first $final] + $argument}]]
      set last [expr {$final + 1}]
    }
    append shifted [string range $table $last end]
    append result [string range $group $at [expr {$from - 1}]] $shifted
    set at [expr {$to + 1}]
    incr changes
  }
  append result [string range $group $at end]
  set group $result

# ----------------------------------------------------------------------------
# Missing arc
# ----------------------------------------------------------------------------

} elseif {$action eq "drop"} {
  set at 0
  while {[set timing [string first "timing() \{" $group $at]] >= 0} {
    set stop [group_end $group $timing]
    if {[string first "timing_type : $argument;" [string range $group $timing $stop]] >= 0} {
      set group [string replace $group $timing [expr {$stop - 1}]]
      incr changes
      set at $timing
    } else {
      set at $stop
    }
  }
} else {
  fail "action is delay, delay_fall or drop, not $action"
}

if {$changes == 0} {
  fail "nothing to $action on $pin_name in $in_file"
}
set handle [open $out_file w]
puts -nonewline $handle [string replace $text $start [expr {$end - 1}] $group]
close $handle
puts "column_bad_view: $action on $changes tables of $pin_name, in $out_file"
