# ============================================================================
# ideal_clocks.sdc  Block view written without its clock tree
# ============================================================================

# A view written with ideal clocks has no latency in its arcs, so flat timing
# of the pair must disagree with it.
unset_propagated_clock [all_clocks]
