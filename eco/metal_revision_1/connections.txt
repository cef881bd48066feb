# ============================================================================
# connections.txt  Pin connections of metal revision 1
# ============================================================================

# METAL bit 0 changes from its tie-low cell to its tie-high cell, which
# abut. The two ties swap nets: the tie-high cell takes the bit's net into
# the read multiplexer of the ring node, and the tie-low cell takes the open
# net that the tie-high cell had, so neither cell is left without a net.

# pin                                              net
u_ring.u_metal_revision.g_bit[0].g_tie.u_low/L     u_ring.u_metal_revision._05_
u_ring.u_metal_revision.g_bit[0].g_tie.u_high/H    u_ring._0447_
