# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout stage's DEF
# ============================================================================

# NETLIST_DEF names the layout and NETLIST_OUT the netlist. Physical cells
# without signal pins (taps, fill, decap) are left out of the netlist.

source flow/settings.tcl

set def_file $::env(NETLIST_DEF)
set out_file $::env(NETLIST_OUT)
puts "write_netlist: openroad reads $def_file"
if {![file exists $def_file]} {
  puts "write_netlist: FAIL $def_file is missing"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [[$inst getMaster] getName]
  }
}
set physical [lsort -unique $physical]
puts "write_netlist: left out [llength $physical] physical masters: $physical"

file mkdir [file dirname $out_file]
write_verilog -remove_cells $physical $out_file
puts "write_netlist: wrote $out_file"
