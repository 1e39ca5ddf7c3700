# Standard outline

# Outline of release 1.0, sized at 52% starting utilization
set frozen_die {210.816 162.000}
set core_utilization 0.52

# Accumulators in two columns of four beside the lane channel
set accumulator_arrangement columns

# Cells moved by the final stage
# Sign-off's DRC found V0.M1.AUX.3 at (39.61, 81.95) um, where the router's M1 joins the A2 pin of this cell
# off the width of the cell's V0. The site to its west is fill, so the cell moves one site west and its nets
# are routed again from new access points.
set last_fix_moves {
  {u_ingest_a._2939_ -54 0}
}

# Keep the scan chains stitched after global placement
set scan_restitch_by_leaf 0
