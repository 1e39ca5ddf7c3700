# Standard outline

# Outline of release 1.0
set frozen_die {210.816 162.000}

# Accumulators in two columns of four beside the lane channel
set accumulator_arrangement columns
