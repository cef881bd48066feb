# ============================================================================
# write_views.tcl  Hand-off views of the block from its database
# ============================================================================

# One step a session: VIEW_STEP is abstract (LEF, netlist and SPEF) or one
# timing role (slow, typical or fast), because a session with several corners
# loaded gives every view the slow clock-to-output.

source flow/settings.tcl

set step      $::env(VIEW_STEP)
set database  $::env(VIEW_DB)
set out_dir   $::env(VIEW_OUT)
set standin   [expr {[info exists ::env(VIEW_STANDIN)] && $::env(VIEW_STANDIN) eq "1"}]

# Stand-in views from the clock tree database carry their own names, so that
# nothing downstream mistakes them for the routed block's.
set view_prefix [expr {$standin ? "${design}_standin" : $design}]
set spef_file   $out_dir/$view_prefix.spef
set note [expr {$standin ? "Stand-in view from the clock tree database $database, not for hand-off." : ""}]

# Drops each obstruction that lies on a pin's own track: inside the pin
# across it, and at most 0.3 um past either end along it. The abstract writer
# repeats the pin's own wiring there as obstruction, and a checker that reads
# the abstract then finds the end of the harness wire too near it. The
# harness wires stop at the pins, so no wire of the harness comes nearer.
# It also drops a sliver, thinner than a wire, that touches a pin: growth
# closes the gap between a neighbour's wire end and the pin's end that way,
# and a checker then finds the pin's end against an obstruction (M5 EOL
# keep-out at two south pins). Touching metal is the pin's own net, and the
# neighbour keeps its own obstruction.
proc drop_pin_obstructions {path} {
  set reach 0.3
  set sliver 0.024
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  set section ""
  set layer ""
  set kept {}
  set dropped 0
  foreach line $lines {
    set words [string map {";" ""} $line]
    switch -regexp -- $line {
      {^  PIN } { set section pin }
      {^  OBS} { set section obs }
      {^END } { set section "" }
    }
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT" && $section eq "pin"} {
      dict lappend pins $layer [lrange $words 1 4]
    } elseif {[lindex $words 0] eq "RECT" && $section eq "obs" && [dict exists $pins $layer]} {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      set inside 0
      foreach pin [dict get $pins $layer] {
        lassign $pin px0 py0 px1 py1
        if {$px1 - $px0 < $py1 - $py0} {
          set py0 [expr {$py0 - $reach}]
          set py1 [expr {$py1 + $reach}]
        } else {
          set px0 [expr {$px0 - $reach}]
          set px1 [expr {$px1 + $reach}]
        }
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set inside 1
          break
        }
      }
      set thickness [expr {min($x1 - $x0, $y1 - $y0)}]
      if {!$inside && $thickness < $sliver} {
        foreach pin [dict get $pins $layer] {
          lassign $pin px0 py0 px1 py1
          if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  return $dropped
}

# The writer opens each view with a comment naming itself. That comment is
# replaced by one naming this script, so that the committed copies under
# views/ say how they were made.
proc set_header {path line} {
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle
  while {[regexp {^(#|/\*.*\*/$)} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set handle [open $path w]
  puts $handle $line
  puts -nonewline $handle [join $lines \n]
  close $handle
}

proc prepend_line {path line} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle $line
  puts -nonewline $handle $text
  close $handle
}

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

dict set corner_files typical TT
if {$step eq "abstract"} {
  set corners slow
} elseif {[dict exists $corner_files $step]} {
  set corners $step
} else {
  error "views: unknown step $step"
}
source flow/libs.tcl

read_db $database
set_thread_count $threads
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed == $standin} {
  error "views: $database is [expr {$routed ? "routed" : "not routed"}], and VIEW_STANDIN is $standin"
}

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
  # Shapes grow by two spacings and every layer is closed beyond 2 um of the
  # edge. The default growth of ten spacings merges the pin access vias on
  # the west edge into one obstruction over the pins, which the harness
  # router then cannot reach.
  write_abstract_lef -bloat_factor 2 -edge_detail 2.0 $out_dir/$view_prefix.lef
  puts "views: [drop_pin_obstructions $out_dir/$view_prefix.lef] obstructions inside pins dropped"
  set_header $out_dir/$view_prefix.lef "# $view_prefix.lef  Abstract of the routed block, written by scripts/write_views.tcl"
  if {$standin} {
    prepend_line $out_dir/$view_prefix.lef "# $note"
  }

  # Taps and fill have no logic and stay out of the netlist.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out_dir/$view_prefix.v

  # The clock tree database has no wires, so the stand-in's parasitics are
  # the placement estimates.
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  } else {
    estimate_parasitics -placement -spef_file $spef_file
  }
  puts "views: abstract, netlist and SPEF of $design in $out_dir"
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# TIMING_VIEW leaves the driving cell off the clock ports, which would
# otherwise fold its delay into every arc of the model.
set ::env(TIMING_VIEW) 1
set ::env(SIGNOFF_ROLE) $step
set ::clock_tree_built 1
read_sdc $sdc_func

# The model serves both modes of the pair, so scan enable stays free and the
# shift paths and the scan enable feedthrough get arcs as well.
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]

# VIEW_EXTRA_SDC is read last, for the bad inputs of the flat comparison.
if {[info exists ::env(VIEW_EXTRA_SDC)]} {
  source $::env(VIEW_EXTRA_SDC)
}
if {![file exists $spef_file]} {
  error "views: run the abstract step first, $spef_file is missing"
}
read_spef $spef_file

set kit_corner [dict get $corner_files $step]
set library ${view_prefix}_$kit_corner
set lib_file [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$out_dir/$library.lib"}]
write_timing_model -corner $step -library_name $library -cell_name $design $lib_file
set_header $lib_file "/* [file tail $lib_file]  Timing model of the routed block at $kit_corner, written by scripts/write_views.tcl */"
if {$standin} {
  prepend_line $lib_file "/* $note */"
}
puts "views: timing model $library of $design at $step in $lib_file"
