# ============================================================================
# rsse_pair_func.sdc  Functional mode constraints of the two-copy harness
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

# The north copy is clocked through the south copy's feedthrough. Its clocks
# are named at its clock pins, so that paths into the north copy can be told
# apart by clock.
create_generated_clock -name core_clk_c1 -source [get_ports core_clk] -divide_by 1 [get_pins u_copy1/core_clk]
# Ring clock of the north copy, after the south copy's ring clock feedthrough
create_generated_clock -name ring_clk_c1 -source [get_ports ring_clk] -divide_by 1 [get_pins u_copy1/ring_clk]

# Forwarded clocks of the column, timed from their own output pins
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

# The chip top clocks its own registers at each copy's mean clock arrival,
# which it balances against the copies. Each copy's ports therefore count
# from a virtual clock whose source latency is that arrival, as the block's
# own budgets count from its registers. The values are the routed block's
# means at the pair's clock ports, generated from flat timing of the pair,
# and make check-arrivals fails where a fresh generation is 1 ps off.
source [file join [file dirname [file normalize [info script]]] rsse_pair_clocks.tcl]
set outside_arrival [dict get $copy_clock_arrivals $role]

create_clock -name core_clk_c0_io -period $core_period
create_clock -name core_clk_c1_io -period $core_period
create_clock -name ring_clk_c0_io -period $ring_period
create_clock -name ring_clk_c1_io -period $ring_period
foreach {clock arrival} $outside_arrival {
  set_clock_latency -source $arrival [get_clocks $clock]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional mode all along the column.
set_case_analysis 0 [get_ports scan_en]
# The north copy's scan enable is the south copy's scan_en_out, which is low
# too, and so is the pair's scan_en_out. A timing view passes no constant
# through its arcs, so both are set here.
set_case_analysis 0 [get_pins u_copy1/scan_en]
# Scan enable feedthrough of the north copy, constant in this mode
set_case_analysis 0 [get_pins u_copy1/scan_en_out]

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Sign-off drives the clock ports too. The driver only shapes the edge into
# the pair's own clock port buffers, so flat timing and timing from the
# copies' views see it alike. Views of the pair itself would be written with
# TIMING_VIEW set, which leaves it out.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the copies have a typical view only. They are instances in
# flat timing of the pair, and absent where the copies are timing views.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

set core0_outside {-clock core_clk_c0_io}
set core1_outside {-clock core_clk_c1_io}
set ring0_outside {-clock ring_clk_c0_io}
set ring1_outside {-clock ring_clk_c1_io}

# Sample ingress of each copy
set c0_samples [get_ports {c0_smp_valid c0_smp_first c0_smp_i[*] c0_smp_q[*]}]
set_input_delay {*}$core0_outside -max [expr {0.45 * $core_period}] $c0_samples
set_input_delay {*}$core0_outside -min 0 $c0_samples

set c1_samples [get_ports {c1_smp_valid c1_smp_first c1_smp_i[*] c1_smp_q[*]}]
set_input_delay {*}$core1_outside -max [expr {0.45 * $core_period}] $c1_samples
set_input_delay {*}$core1_outside -min 0 $c1_samples

# Decision egress of each copy
set c0_decisions [get_ports {c0_dec_valid c0_dec_first c0_dec_tag[*] c0_dec_symbol[*] c0_dec_zi[*] c0_dec_zq[*]}]
set_output_delay {*}$core0_outside -max [expr {0.40 * $core_period}] $c0_decisions
set_output_delay {*}$core0_outside -min 0 $c0_decisions

set c1_decisions [get_ports {c1_dec_valid c1_dec_first c1_dec_tag[*] c1_dec_symbol[*] c1_dec_zi[*] c1_dec_zq[*]}]
set_output_delay {*}$core1_outside -max [expr {0.40 * $core_period}] $c1_decisions
set_output_delay {*}$core1_outside -min 0 $c1_decisions

# Scan ports carry nothing while scan_en is low. A tenth of the period keeps
# them timed against the core clock in this mode.
set_input_delay {*}$core0_outside -max [expr {0.10 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core0_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core1_outside -max [expr {0.10 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core1_outside -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# The copy below the pair launches ring_in and sync_in on a ring clock edge
# that is early by one copy's ring clock feedthrough. As in the block's own
# constraints, that is the south copy's routed feedthrough into the north
# copy's clock pin with the 5% late derate, rounded up, and 15 ps more for the
# drift of a rebuild.
set south_feedthrough [dict get [dict get $copy_feedthroughs $role] u_copy0/ring_clk]
set ring_feedthrough [expr {int(ceil(1.05 * [dict get $south_feedthrough rise]))}]
set ring_min_input [expr {-$ring_feedthrough - 15}]

set ring_inputs [get_ports {ring_in[*] sync_in}]
set_input_delay {*}$ring0_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring0_outside -min $ring_min_input $ring_inputs

set ring_outputs [get_ports {ring_out[*] sync_out}]
set_output_delay {*}$ring1_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring1_outside -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and scan crossings
# ----------------------------------------------------------------------------

# One core period bounds every asynchronous path, so a change reaches its
# synchronizer, or the far end of a crossing, within one core cycle.
set async_bound $core_period

# Reset pins are asynchronous and end in reset synchronizers in each copy and
# in the ring reset feedthrough of both copies, so they keep a setup bound.
set reset_ports [get_ports {c0_core_rst_n c1_core_rst_n ring_rst_n}]
set_max_delay $async_bound -from $reset_ports
# Reset pins have no clock at the pin, so they carry no hold check.
set_false_path -hold -from $reset_ports

# The south copy's scan chains end on core clock lockup latches, and the
# north copy's chains that start in its ring domain take them across clocks.
# Scan inputs are not read while scan_en is low, so these paths keep a setup
# bound only.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk_c1]
# Scan paths between asynchronous clocks have no hold check in this mode.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk_c1]

# Chain 0 of the south copy starts in its ring domain, so scan_in reaches a
# ring clock register from the core side as well. Scan inputs are not read
# while scan_en is low, so these paths keep a setup bound only.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk_c0_io] -to [get_clocks ring_clk]
# Scan inputs into the ring domain have no hold check in this mode.
set_false_path -hold -from [get_clocks core_clk_c0_io] -to [get_clocks ring_clk]
