# ============================================================================
# route.tcl  Routing of the harness's own nets, netlist and parasitics
# ============================================================================

source flow/pair/settings.tcl
set corners $place_corners
source flow/pair/libs.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set copy_master [[ord::get_db] findMaster $block_cell]

# ----------------------------------------------------------------------------
# Abutment nets
# ----------------------------------------------------------------------------

# A net between the copies joins a north pin of the south copy to the south
# pin of the north copy that touches it, and needs no wire. Any other
# terminal on such a net would need one, so it stops the run.
set abutted {}
foreach net [$block getNets] {
  set copy_terms 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $copy_master} {
      incr copy_terms
    }
  }
  if {$copy_terms < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$copy_terms != 2 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "route: net [$net getName] joins the copies but has other terminals"
  }
  lappend abutted $net
}
puts "route: [llength $abutted] nets join the copies by abutment"

# ----------------------------------------------------------------------------
# Blockages over the copies
# ----------------------------------------------------------------------------

# Harness wires end on the copies' pins and stay out of the copies. Every
# signal layer is blocked over each copy but for a strip along the edges on
# the pin layers: M5 on the south and north edges, and M6 and M7 on the west
# and east, where the router reaches the pins through M7. A via down to a
# pin then lands in the frame, clear of the copy's own pin access vias,
# which the abstract does not show.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($pin_strip * $dbu)}]
foreach copy $copies {
  set box [[$block findInst $copy] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$layer eq "M5"} {
      incr y0 $strip
      incr y1 -$strip
    } elseif {$layer in {M6 M7}} {
      incr x0 $strip
      incr x1 -$strip
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/final_congestion.rpt
detailed_route -output_drc $build_dir/final_drc.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $frame_fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------

set handle [open $build_dir/final_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $markers router DRC markers"

set wired 0
foreach net $abutted {
  if {[$net getWire] ne "NULL"} {
    puts "route: abutment net [$net getName] got a wire"
    incr wired
  }
}
if {$wired > 0} {
  error "route: $wired abutment nets were routed, so their pins do not touch"
}

# ----------------------------------------------------------------------------
# Abutment patches
# ----------------------------------------------------------------------------

# Each abutment net gets a patch: a wire on its pins' layer and at their
# width, from the middle of one pin to the middle of the other. With the
# wire's end extension it stays inside the two pins, so it adds no metal
# outside them, but it gives the harness's extraction the metal that joins
# the net, which otherwise lies only in the copies' own pins. Two pins that
# do not touch end to end on one layer and one track stop the run.
set patched 0
foreach net $abutted {
  set pins {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[llength [lsort -unique $layers]] != 1} {
      error "route: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies on [llength [lsort -unique $layers]] layers"
    }
    set box [$iterm getBBox]
    lappend pins [list [lindex $layers 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lsort -integer -index 2 $pins] south north
  lassign $south layer sx0 sy0 sx1 sy1
  lassign $north north_layer nx0 ny0 nx1 ny1
  if {$layer ne $north_layer || $sx0 != $nx0 || $sx1 != $nx1 || $sy1 != $ny0} {
    error "route: the pins of abutment net [$net getName] do not meet end to end: $south and $north"
  }
  set tech_layer [$tech findLayer $layer]
  if {$sx1 - $sx0 != [$tech_layer getWidth] || [$tech_layer getDirection] ne "VERTICAL"} {
    error "route: the pins of abutment net [$net getName] are not vertical wires of $layer's width"
  }
  set x [expr {($sx0 + $sx1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $tech_layer ROUTED
  $encoder addPoint $x [expr {($sy0 + $sy1) / 2}]
  $encoder addPoint $x [expr {($ny0 + $ny1) / 2}]
  $encoder end
  incr patched
}
puts "route: $patched abutment nets patched"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $build_dir/final.odb
write_def $build_dir/final.def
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
write_verilog -remove_cells [lsort -unique $physical] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

report_wire_length -net * -summary
