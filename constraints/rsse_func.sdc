# ============================================================================
# rsse_func.sdc  Functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
} else {
  set role slow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 851
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Forwarded clocks of the column, timed from their own output pins
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional mode, so every scan flop loads D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Sign-off drives the clock ports too. The timing views are written with
# TIMING_VIEW set, which leaves the clock driver out, so their arcs carry no
# driver delay.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they are derated by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Sample ingress
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]

# Decision egress
set dec_ports [get_ports {dec_valid dec_first dec_tag[*] dec_symbol[*] dec_zi[*] dec_zq[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $dec_ports
set_output_delay {*}$core_outside -min 0 $dec_ports

# Scan ports carry nothing while scan_en is low. A tenth of the period keeps
# them timed against the core clock in this mode.
set_input_delay {*}$core_outside -max [expr {0.10 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.10 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# The copy below launches ring_in and sync_in on a ring clock edge that is
# early by this copy's ring clock feedthrough. The values per corner are the
# routed feedthrough from ring_clk to ring_clk_out of the copy below, as flat
# timing of the harness measured it into the next copy's clock pin on release
# 1.1, with the 5% late derate and rounded up to the ps. The minimum input
# delay takes 15 ps more off for the drift of a rebuild. Release 1.4 measures
# 221.9, 161.5 and 126.2 ps, inside the values here, so the whole allowance
# is left. make check-arrivals fails once a fresh measurement is more than
# 5 ps from the value here.
set ring_feedthrough [dict get {slow 223 typical 163 fast 127} $role]
set ring_min_input [expr {-$ring_feedthrough - 15}]

set ring_inputs [get_ports {ring_in[*] sync_in}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min $ring_min_input $ring_inputs

set ring_outputs [get_ports {ring_out[*] sync_out}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# One core period bounds every asynchronous path, so a change reaches its
# synchronizer, or the far end of a crossing, within one core cycle.
set async_bound $core_period

# Reset pins are asynchronous and end in reset synchronizers in each domain
# and in the ring reset feedthrough, so they keep a setup bound.
set_max_delay $async_bound -from [get_ports {core_rst_n ring_rst_n}]
# Reset pins have no clock at the pin, so they carry no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core paths end in synchronizers or in staging registers that a
# synchronized four-phase handshake qualifies, so they keep a setup bound.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core paths cross between asynchronous clocks and have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring paths end in synchronizers or in held handshake words, so they
# keep a setup bound.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring paths cross between asynchronous clocks and have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
