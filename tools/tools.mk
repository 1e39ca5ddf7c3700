# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Own simulations
FOUR_STATE_RUN = tools/four_state.sh
SCAN_SHIFT_RUN = tools/scan_shift.sh

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = tools/equiv.sh

# Mutant proof and witness
MUTANT_PROOF_RUN = tools/mutant_proof.sh
MUTANT_WITNESS_RUN = tools/mutant_witness.sh

# Versions
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version
