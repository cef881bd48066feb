# ============================================================================
# rsse_column_func.sdc  Functional mode constraints of the column of four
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

set core_period 851
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# No clock is named at the clock pins of copies 1 to 3, because a generated
# clock there would start a new clock path, and a path across a seam would
# lose the credit for the clock path that both ends share up to the lower
# copy's clock pin (30 ps at seam 2 and 56 ps at seam 3 at SS).

# Forwarded clocks at the north edge of copy 3
create_generated_clock -name core_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports core_clk_out]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

# The chip top clocks its own registers at each copy's mean clock arrival.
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
  create_clock -name core_clk_c${copy}_io -period $core_period
  create_clock -name ring_clk_c${copy}_io -period $ring_period
  foreach domain {core ring} {
    set_clock_latency -source [dict get $outside_arrival ${domain}_clk_c${copy}_io] [get_clocks ${domain}_clk_c${copy}_io]
  }
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in functional mode all along the column. A timing view
# passes no constant through its arcs, so the scan enable feedthrough output
# of every copy is set as well, and every seam net carries the constant.
set_case_analysis 0 [get_ports scan_en]
foreach copy $copies {
  set_case_analysis 0 [get_pins u_copy$copy/scan_en_out]
}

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
# Core clock interfaces
# ----------------------------------------------------------------------------

foreach copy $copies {
  set outside [list -clock core_clk_c${copy}_io]

  set samples [get_ports [list c${copy}_smp_valid c${copy}_smp_first c${copy}_smp_i[*] c${copy}_smp_q[*]]]
  set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $samples
  set_input_delay {*}$outside -min 0 $samples

  set decisions [get_ports [list c${copy}_dec_valid c${copy}_dec_first c${copy}_dec_tag[*] \
    c${copy}_dec_symbol[*] c${copy}_dec_zi[*] c${copy}_dec_zq[*]]]
  set_output_delay {*}$outside -max [expr {0.40 * $core_period}] $decisions
  set_output_delay {*}$outside -min 0 $decisions
}

# Scan ports carry nothing while scan_en is low. A tenth of the period keeps
# them timed against the core clock in this mode.
set_input_delay -clock core_clk_c0_io -max [expr {0.10 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay -clock core_clk_c0_io -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk_c3_io -max [expr {0.10 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay -clock core_clk_c3_io -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

# The ring host drives copy 0 within the block's own port budget. As in the
# pair's constraints, the minimum input delay is minus the routed ring clock
# feedthrough with the 5% late derate, rounded up, less 15 ps.
set south_feedthrough [dict get [dict get $copy_feedthroughs $role] u_copy0/ring_clk]
set ring_feedthrough [expr {int(ceil(1.05 * [dict get $south_feedthrough rise]))}]
set ring_min_input [expr {-$ring_feedthrough - 15}]

set ring_inputs [get_ports {ring_in[*] sync_in}]
set_input_delay -clock ring_clk_c0_io -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay -clock ring_clk_c0_io -min $ring_min_input $ring_inputs

set ring_outputs [get_ports {ring_out[*] sync_out}]
set_output_delay -clock ring_clk_c3_io -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay -clock ring_clk_c3_io -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and scan crossings
# ----------------------------------------------------------------------------

# One core period bounds every asynchronous path, so a change reaches its
# synchronizer, or the far end of a crossing, within one core cycle.
set async_bound $core_period

# Reset pins are asynchronous and end in reset synchronizers in every copy
# and in the ring reset feedthroughs, so they keep a setup bound.
set reset_ports [get_ports {c*_core_rst_n ring_rst_n}]
set_max_delay $async_bound -from $reset_ports
# Reset pins have no clock at the pin, so they carry no hold check.
set_false_path -hold -from $reset_ports
# The ring reset output of copy 3 drives nothing in the column, so the bound
# ends at the copies' own reset pins.
set_false_path -from $reset_ports -to [get_ports ring_rst_n_out]

# Each copy's chains end on core clock lockup latches, and the chain of the
# copy above that starts in its ring domain takes them across clocks. Scan
# inputs are not read while scan_en is low, so these paths keep a setup
# bound only.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Scan paths between asynchronous clocks have no hold check in this mode.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Chain 0 of copy 0 starts in its ring domain, so scan_in reaches a ring
# clock register from the core side as well. Scan inputs are not read while
# scan_en is low, so these paths keep a setup bound only.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk_c0_io] -to [get_clocks ring_clk]
# Scan inputs into the ring domain have no hold check in this mode.
set_false_path -hold -from [get_clocks core_clk_c0_io] -to [get_clocks ring_clk]
