# ============================================================================
# eco_metal.tcl  Metal-only ECO on the routed database
# ============================================================================

source flow/settings.tcl
set corners $clock_corners
set corner_modes 1
source flow/libs.tcl

set eco_dir         $::env(ECO_OUT)
set eco_connections $::env(ECO_CONNECTIONS)

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_thread_count $threads

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set eco_signal_layers M1-M4
set_routing_layers -signal $eco_signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------

# One line a pin: INSTANCE/PIN NET, where a net of "-" leaves the pin open.
# A line "net NAME" declares a net that the ECO adds, and a line "register
# INSTANCE NAME" names the RTL register that a spare flop becomes, for the
# checks only. Instance and net names are those of the database, without
# escapes.
set edits {}
set declared {}
set file [open $eco_connections]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "net" && [llength $line] == 2} {
    lappend declared [lindex $line 1]
    continue
  }
  if {[lindex $line 0] eq "register" && [llength $line] == 3} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco_metal: $eco_connections:$line_number: not a pin and a net: $line"
  }
  lappend edits [lindex $line 0] [lindex $line 1]
}
close $file
if {[llength $edits] == 0} {
  error "eco_metal: $eco_connections holds no connection"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

global_route -start_incremental

# Declared nets
foreach net_name $declared {
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco_metal: declared net $net_name exists already"
  }
  odb::dbNet_create $block $net_name
  puts "eco_metal: net $net_name declared"
}

# Cells and nets that the flow keeps dont_touch, such as the revision ties,
# are released for their own edit and kept again after it.
set held {}
proc release {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set touched {}
set cut {}
foreach {pin net_name} $edits {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term_name [string range $pin [expr {$slash + 1}] end]
  set inst [$block findInst $inst_name]
  if {$slash < 1 || $inst eq "NULL"} {
    error "eco_metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "eco_metal: $inst_name ([[$inst getMaster] getName]) has no pin $term_name"
  }

  set old_net [$iterm getNet]
  release $inst
  if {$old_net ne "NULL"} {
    release $old_net
    lappend touched [$old_net getName]
    lappend cut [$old_net getName]
    $iterm disconnect
  }
  if {$net_name eq "-"} {
    puts "eco_metal: $pin opened"
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_metal: no net $net_name"
  }
  release $net
  $iterm connect $net
  lappend touched [$net getName]
  puts "eco_metal: $pin on $net_name"
}

# A net that lost a pin, and a declared one, loses its wires and is routed
# again. A net that only gained pins keeps its wires, so that the router adds
# the new branch alone and the release's shapes on V4 and above stay where
# they are. A net left with no pin at all is removed.
set touched [lsort -unique $touched]
set cut [lsort -unique $cut]
set rerouted {}
set tapped {}
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set index [lsearch -exact $held $net]
    set held [lreplace $held $index $index]
    odb::dbNet_destroy $net
    puts "eco_metal: net $net_name removed"
  } elseif {[lsearch -exact $cut $net_name] >= 0 || [lsearch -exact $declared $net_name] >= 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
  } else {
    lappend tapped $net_name
  }
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
puts "eco_metal: [llength $rerouted] nets to route: [join $rerouted { }]"
puts "eco_metal: [llength $tapped] nets keep their wires and gain a branch: [join $tapped { }]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The ECO's wires stay on M1 to M4, below the layers that the frozen check
# holds. The router's hook gives the ECO's nets that range and checks the
# wiring after the route. A tapped net must have its own wires on those
# layers, or the range would route it anew.
set eco_nets [concat $rerouted $tapped]
set eco_route_hook $::env(ECO_ROUTE_HOOK)
set eco_step route
source $eco_route_hook

detailed_route -output_drc $eco_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

set eco_step check
source $eco_route_hook

# Every net that the patch list touched, removed ones too
set file [open $eco_dir/touched_nets.txt w]
puts $file [join $touched \n]
close $file

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}

foreach corner $corners {
  puts [format "eco_metal: corner %s, worst slack max %.2f, min %.2f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
