# ============================================================================
# place.tcl  Port buffers of the harness and their placement
# ============================================================================

source flow/pair/settings.tcl
set corners $place_corners
source flow/pair/libs.tcl

read_db $build_dir/2_pdn.odb
read_sdc $sdc_func
set_thread_count $threads

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set copy_master [$db findMaster $block_cell]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out the clock inputs and scan enable, which is under
# case analysis. Every port whose net still reaches a copy gets its buffer
# here, a strong one on the clocks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set copy_pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $copy_master} {
      lappend copy_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $copy_pins] == 0} {
    continue
  }
  set cell [expr {$name in $clock_ports ? $clock_buffer : $port_buffer}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $cell -net $name -buffer_name ${name}_port -net_name ${name}_port
  } else {
    insert_buffer -buffer_cell $cell -load_pins [get_ports $name] -buffer_name ${name}_port -net_name ${name}_port
  }
  incr added
}
puts "place: $added ports buffered by name"

# Every signal port now drives or is driven by one buffer alone.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || [[[$iterms getInst] getMaster] getType] ne "CORE"} {
    error "place: port [$bterm getName] is not on a buffer of its own"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -skip_io -density 0.5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
