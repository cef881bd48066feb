# ============================================================================
# equiv_job.tcl  Candidate netlist and job file for eqcheck
# ============================================================================

proc fail {message} {
  puts stderr "equiv_job: FAIL $message"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Instance headers: the name, plain or escaped, then white space and '('.
proc instance_starts {text name} {
  set starts {}
  foreach form [list "\\$name " " $name"] {
    set index [string first $form $text]
    while {$index >= 0} {
      set after [expr {$index + [string length $form]}]
      if {[regexp -start $after {\A\s*\(} $text]} {
        lappend starts $index
      }
      set index [string first $form $text $after]
    }
  }
  return $starts
}

# First and last index of the net on one pin of an instance
proc find_pin {netlist instance pin} {
  set starts [instance_starts $netlist $instance]
  if {[llength $starts] != 1} {
    fail "instance $instance is in the netlist [llength $starts] times, expected once"
  }
  set start [lindex $starts 0]
  set finish [string first ";" $netlist $start]
  set body [string range $netlist $start $finish]
  if {![regexp -indices "\\.$pin\\s*\\((\[^()\]+)\\)" $body -> net]} {
    fail "instance $instance has no connected pin $pin"
  }
  lassign $net first last
  return [list [expr {$start + $first}] [expr {$start + $last}]]
}

# A net as the netlist writes it: plain, a bit of a bus, or escaped.
proc net_text {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $name]} {
    return $name
  }
  return "\\$name "
}

proc yaml_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set options [dict create -case {} -budget 1800 -threads 4 -top rsse -remove scan_out]
if {[llength $argv] % 2 != 0} {
  fail "options come in pairs: $argv"
}
foreach {key value} $argv {
  if {$key ni {-dir -netlist -hints -libs -clocks -case -budget -threads -top -remove}} {
    fail "unknown option $key"
  }
  dict set options $key $value
}
foreach key {-dir -netlist -hints -libs -clocks} {
  if {![dict exists $options $key]} {
    fail "option $key is required"
  }
}
set work    [dict get $options -dir]
set top     [dict get $options -top]
set removed [dict get $options -remove]
set inputs  [file join $work inputs]

# The working folder is a real path and already holds the reference.
foreach file [list $inputs/rsse_ref.v $inputs/rsse_ref.v.boxes] {
  if {![file exists $file]} {
    fail "reference $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Candidate without the scan outputs
# ----------------------------------------------------------------------------

# The stitched chains end at scan_out, which the RTL ties low. The port goes
# from both sides and its drivers stay as unread logic.
set netlist [read_text [dict get $options -netlist]]

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $netlist -> header]} {
  fail "no header of module $top in [dict get $options -netlist]"
}
lassign $header first last
set ports {}
foreach port [split [string range $netlist $first $last] ,] {
  lappend ports [string trim $port]
}
set kept [lsearch -all -inline -exact -not $ports $removed]
if {[llength $kept] != [llength $ports] - 1} {
  fail "port $removed is not in the header of $top exactly once"
}
set netlist [string replace $netlist $first $last "\n    [join $kept ",\n    "]"]

set declaration "(\\n\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$removed\\s*;"
set count [regsub -all $declaration $netlist "\\1wire\\2 $removed;" netlist]
if {$count != 1} {
  fail "$count declarations of output $removed, expected one"
}
if {[regexp -all "\\n\\s*wire(\\s+\\\[\[^\]\]*\\\])?\\s+$removed\\s*;" $netlist] != 1} {
  fail "$removed is declared as a wire twice"
}

# ----------------------------------------------------------------------------
# Inverted and moved pins for the self-tests
# ----------------------------------------------------------------------------

# A case file has lines 'invert INSTANCE PIN', each of which puts an inverter
# between that pin and its net, or 'move INSTANCE PIN NET', which takes the
# pin to another net that the netlist already holds. It may name the expected
# verdict with 'expect difference' (exit 1) or 'expect no-answer' (exit 2).
set case_file [dict get $options -case]
set inverted 0
set moved 0
set expected_exit 1
if {$case_file ne {}} {
  foreach line [split [read_text $case_file] \n] {
    set line [string trim $line]
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] == 2 && [lindex $line 0] eq "expect"} {
      switch -- [lindex $line 1] {
        difference { set expected_exit 1 }
        no-answer  { set expected_exit 2 }
        default    { fail "unknown verdict in $case_file: $line" }
      }
      continue
    }
    if {[llength $line] == 4 && [lindex $line 0] eq "move"} {
      lassign $line -> instance pin net
      lassign [find_pin $netlist $instance $pin] net_first net_last
      set original [string trim [string range $netlist $net_first $net_last]]
      set text [net_text $net]
      if {[string trim $text] eq $original} {
        fail "$instance/$pin is already on net $original"
      }
      set pattern "\\(\\s*[regsub -all {\W} [string trim $text] {\\&}]\\s*\\)"
      if {![regexp $pattern $netlist]} {
        fail "net $net drives or loads no pin of the netlist"
      }
      set netlist [string replace $netlist $net_first $net_last $text]
      puts "equiv_job: $instance/$pin moved from net $original to net $net"
      incr moved
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ne "invert"} {
      fail "unparsed line in $case_file: $line"
    }
    lassign $line -> instance pin

    lassign [find_pin $netlist $instance $pin] net_first net_last
    set original [string trim [string range $netlist $net_first $net_last]]
    set wire selftest_inverted_$inverted
    set netlist [string replace $netlist $net_first $net_last $wire]

    regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\)\\s*;" $netlist header
    set end [string first "\nendmodule" $netlist [lindex $header 1]]
    set inverter "  INVx2_ASAP7_75t_R selftest_inverter_$inverted (.A($original ), .Y($wire));"
    set netlist "[string range $netlist 0 $end]$inverter[string range $netlist $end end]"
    set netlist "[string range $netlist 0 [lindex $header 1]]\n  wire $wire;[string range $netlist [expr {[lindex $header 1] + 1}] end]"
    puts "equiv_job: inverter between $instance/$pin and net $original"
    incr inverted
  }
  if {$inverted + $moved == 0} {
    fail "$case_file inverts and moves nothing"
  }
  write_text $work/expected_exit "$expected_exit\n"
}

write_text $inputs/rsse_net.v $netlist

# Fill, decap and tap cells have no connections, and the checker drops them.
# Their count lets the pass be held to dropping nothing else.
set unconnected [regexp -all -line {^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;} $netlist]
write_text $work/unconnected_instances "$unconnected\n"
puts "equiv_job: $unconnected instances without connections"

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

# An ECO's copy may come without stages, and its job then runs without hints.
set hints [dict get $options -hints]
file delete -force $inputs/stages
if {$hints ne {}} {
  if {![file isdirectory $hints] || ![file exists $hints/hints.lec]} {
    fail "synthesis stages $hints are missing"
  }
  file copy $hints $inputs/stages
  set hint_lines [list "hints: \['inputs/stages'\]"]
} else {
  set hint_lines {}
  puts "equiv_job: no synthesis stages, so no hints"
}

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# Mode replace with free registers lets the layout keep its scan flops, clock
# gates and lockup latches. Both clocks are listed, so the pulse rule is off
# and the crossings are left to the clock-domain check.
set constants "{scan_en: 0}"
set job [join [list \
  "input_paths:" \
  "  - \['inputs/rsse_ref.v', 'inputs/rsse_ref.v.boxes'\]" \
  "  - \['inputs/rsse_net.v', 'inputs/rsse_ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [yaml_list [dict get $options -libs]]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [yaml_list [dict get $options -clocks]]" \
  "control_rule: off" \
  "constants: $constants" \
  {*}$hint_lines \
  "threads: [dict get $options -threads]" \
  "budget_wall_s: [dict get $options -budget]" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  ""] \n]
write_text $work/job.yaml $job
puts "equiv_job: wrote $work/job.yaml"
