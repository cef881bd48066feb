# ============================================================================
# rsse_column_shift.sdc  Scan shift mode constraints of the column of four
# ============================================================================

# Times in ps, capacitances in fF.

if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
} else {
  set role slow
}

set copies {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks from one 100 MHz source, so core and ring
# clocks are timed together in this mode.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# No clock is named at the clock pins of copies 1 to 3, so that a path across
# a seam keeps the credit for the clock path shared up to the lower copy's
# clock pin, as in functional mode.

# Forwarded clocks at the north edge of copy 3
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

# Outside clocks at each copy's mean clock arrival, as in functional mode.
# Copies 0 and 1 take the means of the pair, which flat timing of the routed
# harness measures into its own constraints, and each copy above adds the
# step from copy 0 to copy 1. The column run holds every step to the
# feedthroughs of the views, within 10 ps. COLUMN_ARRIVALS names the same
# file measured on another build of the block and harness.
if {[info exists ::env(COLUMN_ARRIVALS)]} {
  source $::env(COLUMN_ARRIVALS)
} else {
  source [file join [file dirname [file normalize [info script]]] rsse_pair_clocks.tcl]
}
set pair_arrival [dict get $copy_clock_arrivals $role]
set outside_arrival {}
foreach domain {core ring} {
  set base [dict get $pair_arrival ${domain}_clk_c0_io]
  set step [expr {[dict get $pair_arrival ${domain}_clk_c1_io] - $base}]
  dict set outside_arrival ${domain}_step $step
  foreach copy $copies {
    dict set outside_arrival ${domain}_clk_c${copy}_io [expr {$base + $copy * $step}]
  }
}

foreach copy $copies {
  create_clock -name core_clk_c${copy}_io -period $shift_period
  create_clock -name ring_clk_c${copy}_io -period $shift_period
  foreach domain {core ring} {
    set_clock_latency -source [dict get $outside_arrival ${domain}_clk_c${copy}_io] [get_clocks ${domain}_clk_c${copy}_io]
  }
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# The chip drives the south pins of copy 0, clocks included, with the
# driver of the block's port budgets.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The memories inside the copies are folded into the views, whose arcs were
# written under the block's own 10% memory derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Scan chains and scan enable
# ----------------------------------------------------------------------------

# Every chain ends in a lockup latch that launches on the falling edge, so
# 40% of the period is left to the tester on either end of the column.
set_input_delay -clock core_clk_c0_io -max [expr {0.40 * $shift_period}] [get_ports {scan_in[*]}]
set_input_delay -clock core_clk_c0_io -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk_c3_io -max [expr {0.40 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay -clock core_clk_c3_io -min 0 [get_ports {scan_out[*]}]

# Scan enable is high all along the column while shifting. The tester changes
# it only while both clocks are stopped, at least one shift period from any
# clock edge (Feltre-RSSE integration notes, section 8), so it has no timing
# against the clocks in either mode. A timing view passes no constant through
# its arcs, so every copy's scan enable pins are set too.
set_case_analysis 1 [get_ports scan_en]
foreach copy $copies {
  set_case_analysis 1 [get_pins u_copy$copy/scan_en]
  set_case_analysis 1 [get_pins u_copy$copy/scan_en_out]
}

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# The functional ports keep their functional shares of the period.
foreach copy $copies {
  set outside [list -clock core_clk_c${copy}_io]

  set samples [get_ports [list c${copy}_smp_valid c${copy}_smp_first c${copy}_smp_i[*] c${copy}_smp_q[*]]]
  set_input_delay {*}$outside -max [expr {0.45 * $shift_period}] $samples
  set_input_delay {*}$outside -min 0 $samples

  set decisions [get_ports [list c${copy}_dec_valid c${copy}_dec_first c${copy}_dec_tag[*] \
    c${copy}_dec_symbol[*] c${copy}_dec_zi[*] c${copy}_dec_zq[*]]]
  set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $decisions
  set_output_delay {*}$outside -min 0 $decisions
}

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# The ring host drives copy 0 within the block's own port budget, taken as
# in functional mode.
set south_feedthrough [dict get [dict get $copy_feedthroughs $role] u_copy0/ring_clk]
set ring_feedthrough [expr {int(ceil(1.05 * [dict get $south_feedthrough rise]))}]
set ring_min_input [expr {-$ring_feedthrough - 15}]

set ring_inputs [get_ports {ring_in[*] sync_in}]
set_input_delay -clock ring_clk_c0_io -max [expr {0.50 * $shift_period}] $ring_inputs
set_input_delay -clock ring_clk_c0_io -min $ring_min_input $ring_inputs

set ring_outputs [get_ports {ring_out[*] sync_out}]
set_output_delay -clock ring_clk_c3_io -max [expr {0.50 * $shift_period}] $ring_outputs
set_output_delay -clock ring_clk_c3_io -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_bound 851

# Reset pins are asynchronous and end in reset synchronizers in every copy
# and in the ring reset feedthroughs, so they keep a setup bound.
set reset_ports [get_ports {c*_core_rst_n ring_rst_n}]
set_max_delay $async_bound -from $reset_ports
# Reset pins have no clock at the pin, so they carry no hold check.
set_false_path -hold -from $reset_ports
# The ring reset output of copy 3 drives nothing in the column, so the bound
# ends at the copies' own reset pins.
set_false_path -from $reset_ports -to [get_ports ring_rst_n_out]
