# ============================================================================
# connections.txt  Pin connections of release 1.3.1 (SYNC_SEEN)
# ============================================================================

# The flop and its gates come from spare group 38, which stands beside the
# ring node, 6 to 12 um from the status decode and the ring reset buffers
# that they join. The flop holds SYNC_SEEN. SDFHx1 has QN alone, so the next
# state and the read term are written for the inverted flag.

# The registered sync reaches the ring node only on a net that runs on M5 to
# M7, and a branch from it would take the router onto those layers. It is
# taken instead at the sync register's own output, whose wires lie on M1 to
# M4, by the spare buffer of group 34, 10 um from that register, which
# drives the ECO's own net to group 38 on M1 to M4.

# Nets of the ECO
net eco_sync_reg_n
net eco_sync_seen_next
net eco_sync_seen_hold
net eco_read_bit12_n
net eco_read_bit12

# RTL register of the spare flop, for the equivalence and scan checks
register spare_38_ring_0 u_ring.sync_seen

# Registered sync, inverted, carried to group 38
# pin                          net
spare_34_buffer/A              _2492_
spare_34_buffer/Y              eco_sync_reg_n

# Next state: clear or hold (AO22), then set by the registered sync and
# cleared by the ring reset (AOI21). The ring reset is taken from net1410,
# a buffer of the reset synchronizer's output alone. Buffers nearer to the
# group (net2944 among them) also carry a term of the commit handshake that
# synthesis folded into the shadow registers' reset, so they are not the
# reset.
spare_38_ao22/A1               u_ring._0867_
spare_38_ao22/A2               net9732
spare_38_ao22/B1               scan_spare_38_ring_0_QN
spare_38_ao22/B2               scan_spare_38_ring_0_QN
spare_38_ao22/Y                eco_sync_seen_hold
spare_38_aoi21/A1              eco_sync_reg_n
spare_38_aoi21/A2              eco_sync_seen_hold
spare_38_aoi21/B               net1410
spare_38_aoi21/Y               eco_sync_seen_next
spare_38_ring_0/D              eco_sync_seen_next

# Read data bit 12: the STATUS select and the flag join one input of the
# NAND2 ahead of ring_out[12], whose other terms keep their wires
spare_38_oai21/A1              u_ring._0843_
spare_38_oai21/A2              scan_spare_38_ring_0_QN
spare_38_oai21/B               u_ring._1250_
spare_38_oai21/Y               eco_read_bit12_n
spare_38_inverter/A            eco_read_bit12_n
spare_38_inverter/Y            eco_read_bit12
u_ring._2598_/A                eco_read_bit12

# METAL bit 0 changes from its tie-low cell to its tie-high cell, which
# abut. The two ties swap nets, so the tie-high cell drives the bit into the
# read multiplexer and the tie-low cell keeps the open net.
u_ring.u_metal_revision.g_bit[0].g_tie.u_low/L     u_ring.u_metal_revision._05_
u_ring.u_metal_revision.g_bit[0].g_tie.u_high/H    u_ring._0447_
