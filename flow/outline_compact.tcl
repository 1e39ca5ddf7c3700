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
set last_fix_moves {}

# Repair setup to a margin in the tree and routing stages
# The compact outline leaves about 20 ps less setup after the repair on the global routes than the standard one
# from the same slack before it, because the repair stops at zero slack.
set setup_repair_options {-setup_margin 25}
