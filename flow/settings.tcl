# ============================================================================
# settings.tcl  Layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set design      rsse
set build_dir   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist     [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/rsse.v"}]
set sdc_func    constraints/rsse_func.sdc
set sdc_shift   constraints/rsse_shift.sdc
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells  {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L

# Corner name in the kit's files, by timing role
set corner_files {slow SS fast FF}

# Cells that no repair may add. Flops and latches stay LVT as the scan swap
# made them, and thin cells crowd the pins.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* ICG*DC*
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is a 1.6:1 box with its northeast quarter notched. The synthesized
# netlist at STATES = 2, 14,910 um2 of cells with 12,870 um2 of macros, fills
# 62% of the core L in a box of 311.1 x 194.4 um. Half the width is a whole
# number of sites and half the height a whole number of rows.
set die_width    311.04
set die_height   194.40
set notch_x      [expr {$die_width / 2.0}]
set notch_y      [expr {$die_height / 2.0}]

# Core inset from the die on every edge, two rows high
set core_margin  0.54

# Starting utilization of the L that the outline is sized for, and the most
# that placement may reach, which leaves room for the clock tree and hold
# buffers
set target_utilization    62.0
set placed_utilization    72.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo      2.0
set bank_channel    25.0
set macro_channel   12.0

# Macro roles, found by master and instance path. Instances of a role are
# taken in the order of their names.
set macro_roles {
  survivor    fakeram7_64x256    *
  coefficient fakeram_256x64     *g_bank*
  capture     fakeram_256x64     *capture*
  buffer      fakeram_256x64     *g_buf*
  forward     fakeregfile_*      *u_fft.*
  inverse     fakeregfile_*      *u_ifft.*
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical   M5
set pin_layer_horizontal M6

# South and north pins share x. They lie in the west half, west of the block
# buffers, with the core clock in the gap east of them.
set column_pins_start    3.0
set column_pins_pitch    0.672

# West pins in the northwest quarter beside the forward transform, east pins
# on the egress above the survivor banks
set west_pins_start      [expr {$notch_y + 20.0}]
set west_pins_pitch      1.08
set east_pins_start      [expr {$notch_y - 44.0}]
set east_pins_pitch      1.00

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width 0.018

# Straps by layer. On the placed netlist of STATES = 8, M5 at 1.35 um and M7
# at 5.4 um took the estimated worst drop from 7.4% to 1.8%, most of it in
# the trellis band.
set straps {
  M5 {width 0.120  spacing 0.072  pitch 1.35  offset 0.300}
  M6 {width 0.288  spacing 0.096  pitch 5.40  offset 0.513}
  M7 {width 0.544  spacing 0.896  pitch 5.40  offset 2.000}
}

# Distance that a macro's pin edge keeps from the nearest M5 strap, so that
# the router can drop onto its pins from M5 (flow/macros.tcl)
set m5_pin_clearance 0.1

# The rule deck wants 45 nm between V6 cuts, which the default arrays miss.
set m6_m7_cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains     8
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell     DLLx1_ASAP7_75t_L
set lockup_prefix   scan_lockup_

# Synchronizer stages that must feed their next stage alone, so no lockup
# latch may follow them: the first flop of rsse_sync and every flop of the
# reset synchronizers
set sync_stages {*.meta* *_rst_*.stage*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups stand on a grid whose worst distance to a node is 21.2 um. Every
# register lies within spare_aim of a group when the spares are placed, and
# must lie within spare_reach of a spare flop of its own clock and of a
# group on the final layout. The 8 um between the two is left for the
# registers that placement moves after the spares stand.
set spare_pitch   30.0
set spare_aim     22.0
set spare_reach   30.0
set spare_prefix  spare_

set spare_flop            SDFHx1_ASAP7_75t_L
set spare_flops_per_clock 2
set spare_gates {
  nand2        NAND2x2_ASAP7_75t_R
  nor2         NOR2x2_ASAP7_75t_R
  inverter     INVx2_ASAP7_75t_R
  xor2         XOR2x2_ASAP7_75t_R
  ao22         AO22x2_ASAP7_75t_R
  mux_inverter INVx2_ASAP7_75t_R
  aoi21        AOI21x1_ASAP7_75t_R
  aoi22        AOI22x1_ASAP7_75t_R
  oai21        OAI21x1_ASAP7_75t_R
  oai22        OAI22x1_ASAP7_75t_R
  buffer       BUFx4_ASAP7_75t_R
}

# Tie cell of each group, its output pin and the value it holds
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_tie_pin {L 0}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.70
set place_corners   {slow}

# Setup slack that repair keeps in hand at placement, for the clock tree and
# the routes to come
set place_setup_margin 20

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Buffers only, so a leaf net has the polarity of its root and a macro clock
# pin can be hung on any leaf
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_pin_buffer  BUFx12f_ASAP7_75t_L
set clock_wire_layer  M5
set clock_max_skew    40

# Reach of a macro clock pin to a net of the register tree, in um
set macro_leaf_reach  60.0
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Memories are clocked ahead of the registers inside the 60 ps skew window,
# for the 50 ps of hold at their inputs. The tree stage aims them at
# macro_clock_lead before the latest register of their clock, by its own
# estimate at SS. The routed memory clocks come out 0 to 25 ps earlier than
# that estimate against the registers, so a lead of 25 ps put the earliest
# memory 49.5 ps before the latest register at SS (run 18). Pads are
# buffers between the tree net and a memory's own buffer that bring its
# arrival to the aim, and the gate of a memory with its own clock gate is
# resized for the memory's clock pins.
set macro_clock_lead  25.0
set macro_buffer_delay 15.0
set macro_pad_buffer  BUFx2_ASAP7_75t_L
set macro_pad_delay   12.0
set memory_gate_cell  ICGx4_ASAP7_75t_L
set clock_corners     {slow fast}

# Delay on the ring clock ahead of its tree, in buffers, and how close the
# ring registers' mean arrival must come to the core's, in ps at SS
set ring_delay_buffer    BUFx4_ASAP7_75t_L
set ring_delay_limit     10
set ring_clock_tolerance 10.0

# Feedthroughs from a south pin to its north partner, each a chain of
# repeaters on the straight line between the two pins
set feedthroughs {
  core_clk   core_clk_out
  ring_clk   ring_clk_out
  ring_rst_n ring_rst_n_out
  scan_en    scan_en_out
}
set chain_buffer  BUFx4_ASAP7_75t_L
set chain_spacing 40.0

# Hold slack that repair keeps in hand after the tree, for the routes and
# for the 4 to 6 ps that flat timing of the pair loses inside a copy
set hold_margin 10

# Ring inputs that take their hold as delay cells at the port, and the
# slack kept above the repair's margin there for the routes
set port_hold_inputs  {ring_in[*] sync_in}
set port_hold_cell    HB4xp67_ASAP7_75t_R
set port_hold_reserve 10

# Delay cells that hold repair alone may use. Long hold fixes, at the ring
# inputs and the memories, take one delay cell where they took several
# buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for the
# detailed router
set route_adjustment   0.25

# Setup slack that repair keeps in hand on global routes, for what extracted
# wires add
set route_setup_margin 10

# M7 kept clear of the block's wires along the west and east edges, in um:
# the strip that the harness leaves the top for its M7 wires onto the side
# pins (flow/pair/settings.tcl), one M7 pitch more, and the length of edge
# past the first and last pin
set side_pin_m7_strip  0.428
set side_pin_m7_margin 5.0

# Decaps first, then plain fillers for the gaps that are left, in each
# threshold flavour, since the placer fills each cell's gap with its own
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
