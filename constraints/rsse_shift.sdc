# ============================================================================
# rsse_shift.sdc  Scan shift mode constraints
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

# The tester drives both clocks from one 100 MHz source, so core and ring
# clocks are timed together in this mode.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Forwarded clocks of the column, timed from their own output pins
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is high while shifting, so every scan flop loads its scan input
# and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every chain ends in a lockup latch that launches on the falling edge, so
# 40% of the period is left to the next copy on either side.
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# The functional ports keep their functional shares of the period.
set_input_delay {*}$core_outside -max [expr {0.45 * $shift_period}] [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_first smp_i[*] smp_q[*]}]

set dec_ports [get_ports {dec_valid dec_first dec_tag[*] dec_symbol[*] dec_zi[*] dec_zq[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] $dec_ports
set_output_delay {*}$core_outside -min 0 $dec_ports

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# The copy below launches on a ring clock edge that is early by this copy's
# ring clock feedthrough. The values of release 1.1 and the 15 ps allowance
# are those of functional mode, and are checked as there.
set ring_feedthrough [dict get {slow 223 typical 163 fast 127} $role]
set ring_min_input [expr {-$ring_feedthrough - 15}]

set ring_inputs [get_ports {ring_in[*] sync_in}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $shift_period}] $ring_inputs
set_input_delay {*}$ring_outside -min $ring_min_input $ring_inputs

set ring_outputs [get_ports {ring_out[*] sync_out}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $shift_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_bound 851

# Reset pins are asynchronous and end in reset synchronizers in each domain
# and in the ring reset feedthrough, so they keep a setup bound.
set_max_delay $async_bound -from [get_ports {core_rst_n ring_rst_n}]
# Reset pins have no clock at the pin, so they carry no hold check.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
