# Hold margins of the routed repair (eco.tcl) on chosen registers, sourced
# after the constraints. The repair judges timing on the router's own
# extraction, which reads some clock branches faster than sign-off's; the
# stage after it (pads.tcl) judges on OpenRCX's and does not take these.
#
# The RANK registers sit behind one clock gate an entry, and their scan
# paths run between the gates' branches. Sign-off's extraction read that
# skew 13 ps worse than the router's, and hold missed by 7.7 ps at FF there,
# so their hold is repaired with 10 ps more in hand. A margin that large on
# every register asked for 4,900 hold buffers. The readout rings take each
# word from a partition's ro_data, behind a gate a word. With the router's
# extraction no hold path at FF had less than 3.7 ps, and sign-off read
# u_part2's ring 2.9 ps short (u_part2's registers are clocked 11 to 24 ps
# before the other copies'), so the rings get the same 10 ps.
set_clock_uncertainty -hold 18 [get_pins {u_rank_store.*/CLK}]
set_clock_uncertainty -hold 18 [get_pins {u_readout.g_lane*.u_lane.g_ring.*/CLK}]
