# ============================================================================
# eco_route.tcl  Router hook of the metal-only ECO stage
# ============================================================================

# Sourced by flow/eco_metal.tcl with eco_step set. Ahead of the route, the
# ECO's nets get the ECO's layer range by the router's own command, since a
# narrower range of detailed_route would route anew every net with wire
# above it. After the route, the wiring is checked for opens and dead ends.
switch -- $eco_step {
  route {
    set_net_routing -layers $eco_signal_layers [get_nets $eco_nets]
    puts "eco_route: [llength $eco_nets] nets on $eco_signal_layers"
  }
  check {
    set faults [check_wiring -verbose]
    if {$faults != 0} {
      error "eco_route: $faults wiring faults after the route"
    }
    puts "eco_route: wiring has no open, dead end or ring"
  }
  default {
    error "eco_route: unknown step $eco_step"
  }
}
