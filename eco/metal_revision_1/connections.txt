# ============================================================================
# connections.txt  Pin connections of metal revision 1
# ============================================================================

# METAL bit 0 moves from its tie-low cell to its tie-high cell. The net is
# the one that the tie-low cell drives in the release's netlist, into the
# read multiplexer of the ring node. The tie-high cell's own open net is
# left with no pin and removed.

# pin                                              net
u_ring.u_metal_revision.g_bit[0].g_tie.u_low/L     -
u_ring.u_metal_revision.g_bit[0].g_tie.u_high/H    u_ring._0447_
