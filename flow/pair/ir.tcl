# ============================================================================
# ir.tcl  Static drop of the chip grid from the bump feed points
# ============================================================================

# An estimate of the harness grid's share of the drop: each copy draws its
# planning power at its M7 supply pins, and the bumps feed the M9 straps at
# the points that pdn.tcl derived. The block's own drop comes on top.

source flow/pair/settings.tcl
set corners typical
source flow/pair/libs.tcl

read_db $build_dir/final.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0.1
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0.1

foreach copy $copies {
  set_pdnsim_inst_power -inst $copy -power $copy_power_w -corner typical
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# One source file a net, at the typical corner's 0.70 V, from feed_points.toml
set supply 0.70
set handle [open $build_dir/feed_points.toml r]
set text [read $handle]
close $handle

foreach net {VDD VSS} volts [list $supply 0.0] {
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> list]} {
    error "ir: no feed points of $net in $build_dir/feed_points.toml"
  }
  set lines {}
  foreach {point x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $list] {
    lappend lines "$x, $y, $m9_strap_width, $volts"
  }
  set vsrc $build_dir/ir_$net.vsrc
  set handle [open $vsrc w]
  puts $handle [join $lines \n]
  close $handle

  analyze_power_grid -net $net -corner typical -vsrc $vsrc -voltage_file $build_dir/ir_$net.csv \
    -error_file $build_dir/ir_$net.errors
}
