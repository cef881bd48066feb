#!/usr/bin/env tclsh
# ============================================================================
# column_netlist.tcl  Netlist of four abutted copies from the LEF
# ============================================================================

# Usage: tclsh scripts/column_netlist.tcl BLOCK_LEF OUT_FILE

if {[llength $argv] != 2} {
  puts stderr "usage: column_netlist.tcl BLOCK_LEF OUT_FILE"
  exit 2
}
lassign $argv lef_file out_file

set cell     rsse
set top      rsse_column
set copies   4
set tolerance 0.0005

proc fail {message} {
  puts stderr "column_netlist: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Pins of the abstract
# ----------------------------------------------------------------------------

if {![file exists $lef_file]} {
  fail "$lef_file is missing"
}
set handle [open $lef_file r]
set lines [split [read $handle] \n]
close $handle

set in_macro 0
set pin ""
set layer ""
set height ""
set pins {}
foreach line $lines {
  set words [string map {";" ""} [string trim $line]]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    set in_macro [expr {[lindex $words 1] eq $cell}]
    continue
  }
  if {!$in_macro} {
    continue
  }
  switch -- $keyword {
    SIZE {
      set height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
      dict set pins $pin direction ""
      dict set pins $pin use SIGNAL
      dict set pins $pin rects {}
    }
    DIRECTION {
      if {$pin ne ""} {
        dict set pins $pin direction [lindex $words 1]
      }
    }
    USE {
      if {$pin ne ""} {
        dict set pins $pin use [lindex $words 1]
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne ""} {
        dict set pins $pin rects [concat [dict get $pins $pin rects] [list [list $layer {*}[lrange $words 1 4]]]]
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      } elseif {[lindex $words 1] eq $cell} {
        set in_macro 0
      }
    }
  }
}
if {$height eq "" || [dict size $pins] == 0} {
  fail "no macro $cell with a size and pins in $lef_file"
}

# ----------------------------------------------------------------------------
# Abutment partners
# ----------------------------------------------------------------------------

# A north pin and the south pin that it touches in the copy above share one
# layer and one x extent. Every such pair becomes one net, and every south
# or north pin without a partner stops the run.
set south {}
set north {}
dict for {name info} $pins {
  if {[dict get $info use] in {POWER GROUND}} {
    continue
  }
  foreach rect [dict get $info rects] {
    lassign $rect layer x0 y0 x1 y1
    if {abs($y0) < $tolerance} {
      dict set south $name [list $layer $x0 $x1]
    } elseif {abs($y1 - $height) < $tolerance} {
      dict set north $name [list $layer $x0 $x1]
    }
  }
}

set partners {}
dict for {out_pin shape} $north {
  set match ""
  dict for {in_pin other} $south {
    lassign $shape layer x0 x1
    lassign $other other_layer other_x0 other_x1
    if {$layer eq $other_layer && abs($x0 - $other_x0) < $tolerance && abs($x1 - $other_x1) < $tolerance} {
      set match $in_pin
      break
    }
  }
  if {$match eq ""} {
    fail "north pin $out_pin touches no south pin"
  }
  if {[dict get $pins $out_pin direction] ne "OUTPUT" || [dict get $pins $match direction] ne "INPUT"} {
    fail "abutting pins $out_pin and $match are not an output over an input"
  }
  dict set partners $match $out_pin
}
dict for {in_pin shape} $south {
  if {![dict exists $partners $in_pin]} {
    fail "south pin $in_pin touches no north pin"
  }
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Bits of one bus are gathered into one port of the column.
proc base_name {pin} {
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
    return [list $base $bit]
  }
  return [list $pin ""]
}

set buses {}
dict for {name info} $pins {
  if {[dict get $info use] in {POWER GROUND}} {
    continue
  }
  lassign [base_name $name] base bit
  if {![dict exists $buses $base]} {
    dict set buses $base [list [dict get $info direction] {}]
  }
  if {$bit ne ""} {
    lassign [dict get $buses $base] direction bits
    dict set buses $base [list $direction [concat $bits $bit]]
  }
}

proc range_of {bits} {
  if {[llength $bits] == 0} {
    return ""
  }
  set bits [lsort -integer $bits]
  return "\[[lindex $bits end]:[lindex $bits 0]\] "
}

set south_buses {}
set north_buses {}
set own_buses {}
dict for {base info} $buses {
  lassign $info direction bits
  set member [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
  if {[dict exists $south $member]} {
    lappend south_buses $base
  } elseif {[dict exists $north $member]} {
    lappend north_buses $base
  } else {
    lappend own_buses $base
  }
}

# The bus that a south bus abuts, from one of its bits
proc partner_bus {base} {
  global buses partners
  lassign [dict get $buses $base] direction bits
  set member [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]
  set other [lindex [base_name [dict get $partners $member]] 0]
  foreach bit $bits {
    if {[dict get $partners "$base\[$bit\]"] ne "$other\[$bit\]"} {
      fail "bit $bit of $base does not abut bit $bit of $other"
    }
  }
  return $other
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set ports {}
set declarations {}
foreach base $south_buses {
  lappend ports $base
  lappend declarations "  input [range_of [lindex [dict get $buses $base] 1]]$base;"
}
foreach base $north_buses {
  lappend ports $base
  lappend declarations "  output [range_of [lindex [dict get $buses $base] 1]]$base;"
}
for {set copy 0} {$copy < $copies} {incr copy} {
  foreach base $own_buses {
    lassign [dict get $buses $base] direction bits
    lappend ports c${copy}_$base
    lappend declarations "  [string tolower $direction] [range_of $bits]c${copy}_$base;"
  }
}

# Seam k joins the north edge of copy k - 1 to the south edge of copy k.
for {set seam 1} {$seam < $copies} {incr seam} {
  foreach base $south_buses {
    lappend declarations "  wire [range_of [lindex [dict get $buses $base] 1]]seam${seam}_$base;"
  }
}

set handle [open $out_file w]
puts $handle "// Generated by scripts/column_netlist.tcl from [file tail $lef_file]. Do not edit."
puts $handle "module $top ([join $ports {, }]);"
puts $handle [join $declarations \n]
for {set copy 0} {$copy < $copies} {incr copy} {
  set connections {}
  foreach base $south_buses {
    set net [expr {$copy == 0 ? $base : "seam${copy}_$base"}]
    lappend connections "    .${base}($net)"
  }
  foreach base $south_buses {
    set out_base [partner_bus $base]
    set net [expr {$copy == $copies - 1 ? $out_base : "seam[expr {$copy + 1}]_$base"}]
    lappend connections "    .${out_base}($net)"
  }
  foreach base $own_buses {
    lappend connections "    .${base}(c${copy}_$base)"
  }
  puts $handle "  $cell u_copy$copy ("
  puts $handle [join $connections ",\n"]
  puts $handle "  );"
}
puts $handle "endmodule"
close $handle

puts "column_netlist: $copies copies of $cell, [dict size $partners] abutting pin pairs, [llength $own_buses] own ports a copy, in $out_file"
