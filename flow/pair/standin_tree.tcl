# ============================================================================
# standin_tree.tcl  Clock tree on a copy of the placed block
# ============================================================================

# The placed block has no clock tree, so its stand-in views have ideal
# clocks and no latency. A tree built on a copy of it gives stand-in views
# with clock latency, against which the flat comparison of latency runs
# before the block is routed. The block's own database is only read.

source flow/settings.tcl
set corners $place_corners
source flow/libs.tcl

set out_dir $::env(STANDIN_TREE_DIR)
read_db $::env(STANDIN_TREE_FROM)
set_thread_count $threads

set ::env(SIGNOFF_ROLE) slow
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# M5 is the clock layer's resistance, which the platform's clock wire
# estimate overstates by more than two times.
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 60
detailed_placement

estimate_parasitics -placement
report_clock_latency

file mkdir $out_dir
write_db $out_dir/6_place_tree.odb
