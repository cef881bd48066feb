# ============================================================================
# settings.tcl  Layout settings of the two-copy harness
# ============================================================================

# The platform, cell lists, layers and corners are the block's.
source flow/settings.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set block_cell   $design
set design       rsse_pair
set copies       {u_copy0 u_copy1}
set build_dir    [expr {[info exists ::env(PAIR_BUILD)] ? $::env(PAIR_BUILD) : "build/pair/flow"}]
set netlist      [expr {[info exists ::env(PAIR_NETLIST)] ? $::env(PAIR_NETLIST) : "build/pair/synth/rsse_pair.v"}]
set sdc_func     constraints/rsse_pair_func.sdc

# Views of the block: the hand-off views of the routed block, or stand-ins
# written from a copy of its clock tree database, whose files carry the stem
# rsse_standin.
set views_dir    [expr {[info exists ::env(PAIR_VIEWS)] ? $::env(PAIR_VIEWS) : "build/views"}]
set view_stem    [expr {[info exists ::env(PAIR_VIEW_STEM)] ? $::env(PAIR_VIEW_STEM) : $block_cell}]
set block_lef    $views_dir/$view_stem.lef
dict set corner_files typical TT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The copies abut in one orientation inside a frame that holds the port
# buffers. 8.64 um is the least frame that is a whole number of sites (0.054),
# rows (0.27) and track pitches (0.036, 0.048, 0.064, 0.080) at once, so the
# south copy keeps every track of the pair.
set frame        8.64
set core_margin  0.54
set row_halo     1.08
set tap_distance 25

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

set port_buffer  BUFx4_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------------

# Frame rows take the block's rails and straps up to M7. M8 and M9 carry the
# chip grid over the whole pair, joined to the copies' M7 supply pins.
set m8_strap_width  1.6
set m8_strap_pitch  10.8
set m9_strap_width  1.6
set m9_strap_pitch  8.0
set m9_strap_offset 1.0

# Margin round each copy that the frame's rails and straps keep, in um
set copy_grid_halo  1.0

# V8 cuts at 114 nm, because the merged GDS fails at the default arrays
set m8_m9_cut_pitch 0.114

# Extraction rule values, since the platform gives M8 and M9 no resistance
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Bumps stand on a 25 um grid centred on the die, supply and ground in a
# checkerboard, so each rail's bumps are 50 um apart along both axes. Pads
# are 16 um, and each bump feeds its net at every M9 strap of that net under
# its pad.
set bump_step    25.0
set bump_pad     16.0

# Power of one copy for the grid's drop estimate: the block's sign-off power
# on its routed database, 106.6 mW at the typical corner on the bench's
# sustained workload
set copy_power_w 0.107

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# Depth of the strip along each copy edge in which harness wires may reach
# a pin on its layer, past the pins' 0.192 um
set pin_strip 0.3

# Frame cells are all LVT, so the rows are filled in that flavour alone.
set frame_fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}

