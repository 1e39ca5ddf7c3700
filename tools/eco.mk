# Tool commands of a functional ECO
# They stand apart from tools.mk, whose content is an input of every release 1.0 stage.

# Synthesis of a source copy, run in the copy's root
SYNTH_RUN_IN = cd $(1) && $(SYNTH) --run-record build/synth/run.json $(SYNTH_SCRIPT)

# Differences between the synthesized netlists of a functional ECO
ECO_DIFF_RUN = tools/eco_diff.sh
