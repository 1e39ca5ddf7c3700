# Tool commands of the project's own simulation checks
# They stand apart from tools.mk, whose content is an input of every layout stage.

# Macro clock gates on the workload
MACRO_GATE_RUN = tools/macro_gate.sh

# Same-key accumulator write distances in one bench run
KEY_DISTANCE_RUN = tools/key_distance.sh

# Bench runs beyond the sign-off's twelve
BENCH_RUNS_RUN = tools/bench_runs.sh
