# Compact outline

# Outline of the compact derivative
# The release 1.0 start area fills 63.4% of its core, and the checks hold the start to that within 2 points.
set frozen_die {190.944 146.880}
set core_utilization 0.634

# Accumulators in two tiers of two facing pairs, with the lanes between the tiers
# A column of four register files with halos is 147.4 um tall and the core is 142.56 um, so each tier holds the
# bank 0 and bank 1 macros of two lane pairs, facing each other across a pin channel.
set accumulator_arrangement tiers
set accumulator_drain_space 12.96
set accumulator_pair_gap 2.16

# Stitch the ungated scan flops again by clock leaf after the tree
set scan_restitch_by_leaf 1

# Cells moved by the final stage
# Sign-off's DRC found V0.M1.AUX.3 at (102.36, 74.39) and (43.06, 16.61) um, where the router's M1 joins the A2
# pin of each of these AOI21 cells off the width of the cell's V0, as in the standard layout. The site to the
# west of each is fill, so each cell moves one site west and its nets are routed again from new access points.
set last_fix_moves {
  {u_window_dp.g_lane\[2\].u_lane.u_add._0919_ -54 0}
  {u_nz_issue._06704_ -54 0}
}

# Repair setup to a margin in the tree and routing stages
# The compact outline leaves about 20 ps less setup after the repair on the global routes than the standard one
# from the same slack before it, because the repair stops at zero slack.
set setup_repair_options {-setup_margin 25}
