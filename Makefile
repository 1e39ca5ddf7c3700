# SpGEMM engine build

include tools/tools.mk
include tools/eco.mk
include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci
export TMPDIR := /tmp

TOP := spgemm_engine

# Outline and derivative
# OUTLINE picks the layout: the standard and compact outlines of releases 1.4 and 1.5, or the 13-macro derivative
# in the compact outline. Each has its own settings, build folder and sign-off configuration. The standard and
# compact layouts share one synthesis and the checks of its RTL. The 13-macro derivative has a design file of its
# own, written from design.json by scripts/derivative_design.py, and its own synthesis.
OUTLINE ?= standard
OUTLINES := standard compact 13macro
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is $(OUTLINE), and must be one of $(OUTLINES))
endif
export FLOW_OUTLINE := $(OUTLINE)
CONFIG_standard := signoff/$(TOP)_1ghz.toml
CONFIG_compact := signoff/$(TOP)_compact.toml
CONFIG_13macro := signoff/$(TOP)_13macro.toml
CONFIG := $(CONFIG_$(OUTLINE))
CONFIG_NAME := $(basename $(notdir $(CONFIG)))
LAYOUT_DIR := build/$(OUTLINE)
FLOW_DIR := $(LAYOUT_DIR)/flow
FLOW_SETTINGS := flow/config.tcl flow/outline_$(OUTLINE).tcl $(if $(filter 13macro,$(OUTLINE)),flow/outline_compact.tcl)
PICTURE_SUFFIX := $(if $(filter-out standard,$(OUTLINE)),_$(OUTLINE))
PACKAGE := rtl/spgemm_pkg.sv
MACRO_MODELS := $(sort $(wildcard macros/*.sv))
STAMPS := build/stamps

# Design file, RTL and synthesis of each build
DESIGN_13macro := design_13macro.json
DESIGN := $(or $(DESIGN_$(OUTLINE)),design.json)
SYNTH_NAME := $(if $(DESIGN_$(OUTLINE)),synth_$(OUTLINE),synth)
ifeq ($(DESIGN),design.json)
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
SYNTH_ENV :=
else
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
SYNTH_ENV := SYNTH_DESIGN=$(DESIGN) SYNTH_OUT=build/$(SYNTH_NAME)
endif
export DESIGN_JSON := $(DESIGN)
export SYNTH_DIR := build/$(SYNTH_NAME)

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan.odb
GRID_DB := $(FLOW_DIR)/pdn.odb
PLACE_DB := $(FLOW_DIR)/place.odb
PLACE_DEF := $(FLOW_DIR)/place.def
PLACE_NETLIST := $(FLOW_DIR)/place.v
PLACE_SCAN_TABLE := $(FLOW_DIR)/scan_chains_placed.tsv
CTS_DB := $(FLOW_DIR)/cts.odb
SCAN_TABLE := $(FLOW_DIR)/scan_chains.tsv
ROUTE_DB := $(FLOW_DIR)/route.odb
ROUTE_OUTPUTS := $(ROUTE_DB) $(FLOW_DIR)/route.def $(FLOW_DIR)/route.v $(FLOW_DIR)/route.spef
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_GDS := $(FLOW_DIR)/final.gds
FLOW_ENV := FLOW_THREADS=$(THREADS)

# Content stamps
# A stamp holds the hash of a stage's source inputs and is rewritten only when that hash changes. The build folder
# outlives the checkout, whose files all get new dates, so stages follow content and not dates. Built inputs are
# ordinary prerequisites, since only a rebuild changes them.
stamp = $(shell mkdir -p $(STAMPS) && hash=$$(sha256sum $(sort $(2)) | sha256sum | cut -c1-64) && \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(STAMPS)/$(1); fi && \
	echo $(STAMPS)/$(1))

.PHONY: gds layout-picture supply-picture check-rules check-rules-faults check-spares check-targets hold-report power-breakdown ir-map scan-shift-final model-test cases lint bench synth floorplan place route eco check-floorplan equiv equiv-synth equiv-final early four-state macro-gate key-distance bench-extra bench-extra-faults scan-shift ci signoff release versions clean

# Test cases
cases:
	python3 model/gen_cases.py

# Reference model checks
model-test:
	python3 -m pytest -q model/test_model.py

# RTL lint
# The clock gate and the reset bypass gate are kit cells, so their models from the platform are read too, with
# their own warnings turned off.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

lint:
	mkdir -p build
	printf '`verilator_config\nlint_off -file "%s"\n' $(KIT_CELLS) > build/lint.vlt
	verilator --lint-only -Wno-SPECIFYIGN --top-module $(TOP) build/lint.vlt $(KIT_CELLS) $(MACRO_MODELS) $(RTL)

# Testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench$(PICTURE_SUFFIX)

# Surviving mutant against the original module
# MUTANT_PATCH plants one mutant of the sign-off draw in a copy of MUTANT_RTL. mutant-proof compares it with the original
# by sequential proof in both directions, and mutant-witness runs both side by side under MUTANT_BENCH.
MUTANT_MODULE ?= ingest_a
MUTANT_PATCH ?= scripts/mutants/ingest_a_111.patch
MUTANT_BENCH ?= scripts/mutants/ingest_a_111_witness.sv

.PHONY: mutant-proof mutant-witness
MUTANT_RTL ?= rtl

mutant-proof:
	RTL_DIR=$(MUTANT_RTL) MUTANT_THREADS=$(THREADS) $(MUTANT_PROOF_RUN) $(MUTANT_MODULE) $(MUTANT_PATCH)

mutant-witness:
	$(MUTANT_WITNESS_RUN) $(MUTANT_MODULE) $(MUTANT_PATCH) $(MUTANT_BENCH)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(SYNTH_NAME),$(RTL) $(if $(SYNTH_ENV),$(DESIGN)) constraints/func.sdc tools/synth.tcl tools/tools.mk) | $(RTL)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@ && touch $@

# Floorplan
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,$(OUTLINE)_floorplan,$(FLOW_SETTINGS) flow/floorplan.tcl tools/tools.mk)
	mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)

# Power grid
$(GRID_DB): $(FLOORPLAN_DB) $(call stamp,$(OUTLINE)_grid,$(FLOW_SETTINGS) flow/pdn.tcl tools/tools.mk)
	$(FLOW_ENV) $(PNR_RUN) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/pdn.log; exit 1)

# Placement through global placement and scan
place: $(PLACE_DEF) $(FLOW_DIR)/place.png

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) $(PLACE_SCAN_TABLE) &: $(GRID_DB) $(call stamp,$(OUTLINE)_place,$(FLOW_SETTINGS) flow/place.tcl flow/spare.tcl flow/scan.tcl constraints/func.sdc tools/tools.mk)
	$(FLOW_ENV) $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; exit 1)

# Layout picture
# The picture is drawn by OpenROAD from the DEF, because place-and-route draws none.
$(FLOW_DIR)/place.png: $(PLACE_DEF) $(call stamp,$(OUTLINE)_picture,$(FLOW_SETTINGS) flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# Clock tree, and the chains stitched again by clock leaf where the outline asks for it
$(CTS_DB) $(SCAN_TABLE) &: $(PLACE_DB) $(PLACE_SCAN_TABLE) $(call stamp,$(OUTLINE)_cts,$(FLOW_SETTINGS) flow/cts.tcl flow/scan.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk)
	$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; exit 1)

# Routing
route: $(ROUTE_DB)

$(ROUTE_OUTPUTS) &: $(CTS_DB) $(call stamp,$(OUTLINE)_route,$(FLOW_SETTINGS) flow/stage_procs.tcl flow/route.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk)
	$(FLOW_ENV) $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; exit 1)

# Limit repair on the routed design and the final hand-off
# The repair and the routing of its cells run in two sessions, because the router did not close in the first.
eco: $(FINAL_DEF)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(ROUTE_OUTPUTS) $(call stamp,$(OUTLINE)_eco,$(FLOW_SETTINGS) flow/stage_procs.tcl flow/eco.tcl flow/last_fixes.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk)
	ECO_STEP=repair $(FLOW_ENV) $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco_repair.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_repair.log; exit 1)
	ECO_STEP=route $(FLOW_ENV) $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco_route.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_route.log; exit 1)

# Layout merged with the cells' GDS
gds: $(FINAL_GDS) $(FLOW_DIR)/final.png

$(FINAL_GDS): $(FINAL_DEF) $(call stamp,$(OUTLINE)_gds,flow/gds.py)
	rm -f $@
	klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	test -s $@ || (echo "gds: $@ was not written"; tail -20 $(FLOW_DIR)/gds.log; exit 1)

$(FLOW_DIR)/final.png: $(FINAL_DEF) $(call stamp,$(OUTLINE)_picture_final,$(FLOW_SETTINGS) flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=final openroad -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_final.log; exit 1)

# README pictures
# doc/images/layout.png and doc/images/supply_grid.png are committed files that only these targets write, with the
# outline's name added for any outline but the standard one. Both are drawn by flow/picture.tcl from the final DEF,
# with the palette cut by ImageMagick.
layout-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=layout FLOW_PICTURE_FILE=doc/images/layout$(PICTURE_SUFFIX).png \
		openroad -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_layout.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_layout.log; exit 1)
	grep 'picture:' $(FLOW_DIR)/picture_layout.log

supply-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=supply FLOW_PICTURE_FILE=doc/images/supply_grid$(PICTURE_SUFFIX).png \
		openroad -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture_supply.log 2>&1 || (tail -20 $(FLOW_DIR)/picture_supply.log; exit 1)
	grep 'picture:' $(FLOW_DIR)/picture_supply.log

# Manufacturability rule reports on the routed layout
check-rules: $(FINAL_DEF)
	$(PNR_RUN) scripts/check_rules.tcl

# The rule check on two broken copies of the routed layout
# One copy has a trunk net that carries a macro clock gate moved below M6, the other a padded cell moved against a
# tap. The check must fail on each and name the net or the cell pair in its report.
RULE_FAULT_DIR := $(LAYOUT_DIR)/rule_faults

check-rules-faults: $(FINAL_DEF)
	RULE_FAULT_DIR=$(RULE_FAULT_DIR) $(PNR_RUN) scripts/rule_faults.tcl > $(RULE_FAULT_DIR).log 2>&1 || \
		(tail -20 $(RULE_FAULT_DIR).log; exit 1)
	grep 'rule_faults:' $(RULE_FAULT_DIR).log
	for fault in trunk padding; do \
		if CHECK_DEF=$(RULE_FAULT_DIR)/$$fault.def CHECK_REPORT_DIR=$(RULE_FAULT_DIR)/$$fault $(PNR_RUN) scripts/check_rules.tcl \
			> $(RULE_FAULT_DIR)/$$fault.log 2>&1; then echo "rule faults: the check passed $$fault.def"; exit 1; fi; \
		grep 'check_rules: .*violations' $(RULE_FAULT_DIR)/$$fault.log; \
	done
	net=$$(awk '$$1 == "trunk" {print $$2}' $(RULE_FAULT_DIR)/faults.txt) && \
		grep -F "net $$net has " $(RULE_FAULT_DIR)/trunk/rule_clock_trunks.rpt | grep -q ' on M[45] ' && \
		grep -q 'clock_trunks: [1-9]' $(RULE_FAULT_DIR)/trunk.log && grep -q 'cell_padding: 0 ' $(RULE_FAULT_DIR)/trunk.log
	read -r kind tap cell < <(grep '^padding' $(RULE_FAULT_DIR)/faults.txt) && \
		grep -qF "$$tap and $$cell are 0.000 um apart" $(RULE_FAULT_DIR)/padding/rule_cell_padding.rpt && \
		grep -q 'clock_trunks: 0 ' $(RULE_FAULT_DIR)/padding.log
	@echo "rule faults: PASS, the check failed on both broken copies and named the fault"

# Spare cells on the routed layout, against the table of the placement stage
check-spares: $(FINAL_DEF)
	$(PNR_RUN) scripts/check_spares.tcl > $(FLOW_DIR)/check_spares.log 2>&1 || \
		(grep 'spare:' $(FLOW_DIR)/check_spares.log || tail -20 $(FLOW_DIR)/check_spares.log; exit 1)
	grep 'spare:' $(FLOW_DIR)/check_spares.log

# Targets that sign-off does not measure
check-targets: $(FINAL_DEF)
	$(PNR_RUN) scripts/check_targets.tcl

# Hold cells by endpoint class, against the bounds of the plan
HOLD_MAX_CELLS := 1500
HOLD_MAX_SCAN := 100
hold-report: $(FINAL_DEF)
	$(PNR_RUN) scripts/hold_cells.tcl > $(FLOW_DIR)/hold_cells.log 2>&1 || (tail -20 $(FLOW_DIR)/hold_cells.log; exit 1)
	grep 'hold_cells:' $(FLOW_DIR)/hold_cells.log
	python3 scripts/hold_classes.py $(FLOW_DIR)/reports/hold_cells.tsv --max-cells $(HOLD_MAX_CELLS) --max-scan $(HOLD_MAX_SCAN) | \
		tee $(FLOW_DIR)/reports/hold_classes.rpt

# Power by group and cells by class
# POWER_RUN_DIR is a sign-off output folder whose power check has run, and BREAKDOWN_DEF the DEF it judged.
POWER_RUN_DIR ?= build/signoff/$(CONFIG_NAME)
BREAKDOWN_DEF ?= $(FINAL_DEF)
BREAKDOWN_NAME ?= $(notdir $(POWER_RUN_DIR))
power-breakdown:
	mkdir -p build/breakdown
	POWER_DIR=$(POWER_RUN_DIR) BREAKDOWN_DEF=$(BREAKDOWN_DEF) BREAKDOWN_OUT=build/breakdown/$(BREAKDOWN_NAME).tsv \
		$(PNR_RUN) scripts/power_breakdown.tcl > build/breakdown/$(BREAKDOWN_NAME).log 2>&1 || \
		(tail -20 build/breakdown/$(BREAKDOWN_NAME).log; exit 1)
	python3 scripts/power_breakdown.py build/breakdown/$(BREAKDOWN_NAME).tsv --limits signoff/$(CONFIG_NAME).limits.toml \
		--run $(BREAKDOWN_NAME) | tee build/breakdown/$(BREAKDOWN_NAME).rpt

# Timing budget of a stage at the slow corner
# BUDGET_DB names a saved stage, or BUDGET_DEF and BUDGET_SPEF a routed layout. BUDGET_SLACK_MAX also reports paths
# that meet by less than that many ps.
BUDGET_NAME ?= $(OUTLINE)_place
BUDGET_DB ?= $(if $(BUDGET_DEF),,$(PLACE_DB))
BUDGET_SLACK_MAX ?= 0
.PHONY: timing-budget
timing-budget:
	mkdir -p build/budget
	BUDGET_NAME=$(BUDGET_NAME) BUDGET_SLACK_MAX=$(BUDGET_SLACK_MAX) $(if $(BUDGET_DB),BUDGET_DB=$(BUDGET_DB)) \
		$(if $(BUDGET_DEF),BUDGET_DEF=$(BUDGET_DEF)) $(if $(BUDGET_SPEF),BUDGET_SPEF=$(BUDGET_SPEF)) \
		$(PNR_RUN) scripts/timing_budget.tcl > build/budget/$(BUDGET_NAME).log 2>&1 || (tail -20 build/budget/$(BUDGET_NAME).log; exit 1)
	python3 scripts/timing_budget.py --endpoints build/budget/$(BUDGET_NAME)/endpoints.rpt \
		--paths build/budget/$(BUDGET_NAME)/failing.rpt --name $(BUDGET_NAME) | tee build/budget/$(BUDGET_NAME)/budget.rpt

# Drop map of a sign-off IR run
IR_DIR ?= build/signoff/$(CONFIG_NAME)/ir
ir-map:
	python3 scripts/ir_map.py --def $(FINAL_DEF) --voltage $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
		--out doc/images/ir_drop$(PICTURE_SUFFIX).png

# Hand-off views
# Each corner's timing model is written in a session of its own, because a session with several corners gives every
# model the slow clock-to-output. Shift mode gets models at SS and FF only, the corners of its setup and hold.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODEL_NAMES := func_ss func_tt func_ff shift_ss shift_ff
VIEW_ABSTRACT := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/pin_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_CONSTRAINTS := $(VIEW_DIR)/$(TOP)_func.sdc $(VIEW_DIR)/$(TOP)_shift.sdc
VIEW_MODELS := $(foreach model,$(VIEW_MODEL_NAMES),$(VIEW_DIR)/$(TOP)_$(model).lib)
VIEW_RULES := $(foreach rule,reserved_tracks clock_trunks cell_padding,$(VIEW_DIR)/rule_$(rule).rpt)
VIEW_GDS := $(VIEW_DIR)/$(TOP).gds
VIEW_FILES := $(VIEW_GDS) $(VIEW_ABSTRACT) $(VIEW_CONSTRAINTS) $(VIEW_MODELS) $(VIEW_RULES)
VIEW_INPUTS := $(FLOW_SETTINGS) flow/views.tcl constraints/func.sdc constraints/shift.sdc tools/tools.mk
view_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

.PHONY: views check-views check-abstract
views: check-views check-abstract

check-views: $(VIEW_FILES)
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=check VIEW_MODELS="$(VIEW_MODEL_NAMES)" $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/check.log 2>&1 || \
		(tail -20 $(VIEW_WORK)/check.log; exit 1)
	grep 'views:' $(VIEW_WORK)/check.log

$(VIEW_ABSTRACT) &: $(FINAL_DEF) $(call stamp,$(OUTLINE)_views,$(VIEW_INPUTS))
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=abstract $(FLOW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/abstract.log 2>&1 || \
		(tail -20 $(VIEW_WORK)/abstract.log; exit 1)

$(VIEW_CONSTRAINTS): $(VIEW_DIR)/$(TOP)_%.sdc: $(FINAL_DEF) $(call stamp,$(OUTLINE)_views,$(VIEW_INPUTS))
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=constraints VIEW_MODE=$* $(FLOW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/constraints_$*.log 2>&1 || \
		(tail -20 $(VIEW_WORK)/constraints_$*.log; exit 1)

$(VIEW_MODELS): $(VIEW_DIR)/$(TOP)_%.lib: $(FINAL_DEF) $(call stamp,$(OUTLINE)_views,$(VIEW_INPUTS))
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$(word 2,$(subst _, ,$*))) \
		$(FLOW_ENV) $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/model_$*.log 2>&1 || (tail -20 $(VIEW_WORK)/model_$*.log; exit 1)

$(VIEW_RULES) &: $(FINAL_DEF) $(call stamp,$(OUTLINE)_view_rules,$(FLOW_SETTINGS) scripts/check_rules.tcl tools/tools.mk)
	mkdir -p $(VIEW_WORK)
	CHECK_REPORT_DIR=$(VIEW_DIR) $(PNR_RUN) scripts/check_rules.tcl > $(VIEW_WORK)/check_rules.log 2>&1 || \
		(tail -20 $(VIEW_WORK)/check_rules.log; exit 1)

$(VIEW_GDS): $(FINAL_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Abstract read back against the pin order and the routed pins
check-abstract: $(VIEW_ABSTRACT)
	mkdir -p $(VIEW_WORK)
	$(PNR_RUN) scripts/check_abstract.tcl > $(VIEW_WORK)/check_abstract.log 2>&1 || \
		(grep 'check_abstract:' $(VIEW_WORK)/check_abstract.log || tail -20 $(VIEW_WORK)/check_abstract.log; exit 1)
	grep 'check_abstract:' $(VIEW_WORK)/check_abstract.log

# Pins and pin order against release 1.0 or 1.5
# The standard outline keeps release 1.0's pins exactly, and the 13-macro derivative release 1.5's. The compact
# outline keeps release 1.0's order, edges, layers and shape sizes, and its positions are checked against the pin
# groups of its plan.
PIN_REFERENCE_standard := reference/release-1.0
PIN_REFERENCE_13macro := reference/release-1.5
PIN_REFERENCE := reference/release-1.0
PIN_GROUPS := doc/pin_groups_$(OUTLINE).csv
DIE_compact := 190.944 146.880
.PHONY: check-pins
check-pins: $(VIEW_ABSTRACT)
ifneq ($(PIN_REFERENCE_$(OUTLINE)),)
	cmp $(PIN_REFERENCE_$(OUTLINE))/pin_order.csv $(VIEW_DIR)/pin_order.csv
	echo "check-pins: pin order equal to $(PIN_REFERENCE_$(OUTLINE))"
	python3 scripts/lef_pins.py $(VIEW_DIR)/$(TOP).lef --compare $(PIN_REFERENCE_$(OUTLINE))/lef_pins.csv
else
	python3 scripts/pin_plan.py --lef $(VIEW_DIR)/$(TOP).lef --order $(VIEW_DIR)/pin_order.csv \
		--reference-order $(PIN_REFERENCE)/pin_order.csv --reference-shapes $(PIN_REFERENCE)/lef_pins.csv \
		--groups $(PIN_GROUPS) --die $(DIE_$(OUTLINE))
endif

# Floorplan and scan targets
check-floorplan: $(PLACE_DEF) $(PLACE_SCAN_TABLE)
	$(PNR_RUN) scripts/check_floorplan.tcl

# Equivalence of the placed netlist with the RTL
equiv: $(PLACE_NETLIST)
	$(EQUIV_RUN) $(PLACE_NETLIST) $(OUTLINE)_place

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_NAME)

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out build/signoff/early_$(OUTLINE)

# Continuous integration
# The checks of the placed layout run for every outline, and the derivative's design file, bench and RTL checks
# for the 13-macro derivative. Its mutants run in its sign-off.
.PHONY: ci-layout ci-derivative design-files
ci: model-test design-files bench bench-extra-faults four-state macro-gate
	$(MAKE) --no-print-directory OUTLINE=13macro ci-derivative
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory OUTLINE=$(outline) ci-layout &&) true

ci-layout: place check-floorplan scan-shift equiv early

ci-derivative: four-state macro-gate bench-extra-faults
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench_$(OUTLINE)

# Design files of the derivatives, against design.json
design-files:
	python3 scripts/derivative_design.py --check

# Equivalence of the routed netlist
equiv-final: $(FINAL_NETLIST)
	$(EQUIV_RUN) $(FINAL_NETLIST) $(OUTLINE)_final

# Four-state reset check on the RTL
four-state:
	OUT_DIR=build/four_state$(PICTURE_SUFFIX) $(FOUR_STATE_RUN)

# Macro clock gates on the workload
# The 13-macro derivative has its own list of gated macro clock pins beside the bench of releases 1.0 to 1.5.
MACRO_GATE_BENCH_13macro := tests/macro_gate_13macro_tb.sv
macro-gate:
	THREADS=$(THREADS) $(if $(MACRO_GATE_BENCH_$(OUTLINE)),MACRO_GATE_BENCH=$(MACRO_GATE_BENCH_$(OUTLINE))) \
		OUT_DIR=build/macro_gate$(PICTURE_SUFFIX) $(MACRO_GATE_RUN)

# Same-key accumulator write distances in one bench run
KEY_DISTANCE_RTL ?= rtl
KEY_DISTANCE_BENCH ?= tb
KEY_DISTANCE_ARGS ?= +test=workload

key-distance:
	RTL_DIR=$(KEY_DISTANCE_RTL) TB_DIR=$(KEY_DISTANCE_BENCH) PLUSARGS="$(KEY_DISTANCE_ARGS)" THREADS=$(THREADS) \
		OUT_DIR=build/key_distance$(PICTURE_SUFFIX) \
		$(KEY_DISTANCE_RUN)

# Bench runs beyond the sign-off's twelve
# Sign-off takes twelve runs of the bench at most, and all twelve are in use. These runs play the locked bench on
# cases that none of the twelve plays, in the project's simulator, on the outline's design file: fp_cancel holds
# sums that cancel by two bits or more, with results from 2**-128 up to the binade of 2**-93, across the flush
# threshold.
BENCH_EXTRA_RUNS := '+test=backpressure +seed=19 +case=fp_cancel'

bench-extra:
	THREADS=$(THREADS) OUT_DIR=build/bench_extra$(PICTURE_SUFFIX) $(BENCH_RUNS_RUN) $(BENCH_EXTRA_RUNS)

# The same runs on copies of the RTL with one fault planted each
# Each fault must end a run in the bench's BENCH FAIL; a crash, a missing file or a run without a verdict stops
# the target as an error.
BENCH_EXTRA_FAULTS := scripts/mutants/fp32_add_210.patch
BENCH_EXTRA_FAULT_DIR := build/bench_extra_faults$(PICTURE_SUFFIX)

bench-extra-faults: bench-extra
	for fault in $(BENCH_EXTRA_FAULTS); do \
		work=$(BENCH_EXTRA_FAULT_DIR)/$$(basename $$fault .patch); \
		rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl || exit 1; \
		patch -p1 -d $$work < $$fault > $$work/patch.log 2>&1 || \
			{ echo "bench-extra-faults: $$fault does not apply"; cat $$work/patch.log; exit 1; }; \
		status=0; \
		THREADS=$(THREADS) RTL_DIR=$$work/rtl OUT_DIR=$$work/runs $(BENCH_RUNS_RUN) $(BENCH_EXTRA_RUNS) || status=$$?; \
		if [ $$status -ne 1 ]; then echo "bench-extra-faults: $$fault not caught (exit $$status)"; exit 1; fi; \
		echo "bench-extra-faults: $$fault caught"; \
	done

# Shift through every scan chain of the placed netlist
scan-shift: $(PLACE_NETLIST) $(PLACE_SCAN_TABLE)
	SCAN_SIM_DIR=$(LAYOUT_DIR)/scan/place $(SCAN_SHIFT_RUN) $(PLACE_NETLIST) $(PLACE_SCAN_TABLE)

# Shift through every scan chain of the routed netlist
scan-shift-final: $(FINAL_NETLIST) $(SCAN_TABLE)
	SCAN_SIM_DIR=$(LAYOUT_DIR)/scan/final $(SCAN_SHIFT_RUN) $(FINAL_NETLIST) $(SCAN_TABLE)

# Full sign-off
SIGNOFF_PREREQUISITES := ci gds views check-rules check-spares check-targets equiv-final scan-shift-final

# SIGNOFF_JOBS sets the sign-off's own parallel jobs, apart from THREADS, which the layout's results depend on.
SIGNOFF_JOBS ?= $(THREADS)

signoff: $(SIGNOFF_PREREQUISITES)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# Release
# The release bars run every check of a sign-off and fail on any open item, so no plain run is needed first. The
# manifest is written only from a passed release run whose layout is the one that the views were made from.
RELEASE_OUT := $(LAYOUT_DIR)/release/signoff
RELEASE_REPORT := $(RELEASE_OUT)/report.json

release: $(SIGNOFF_PREREQUISITES) check-pins
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)
	python3 scripts/manifest.py --report $(RELEASE_REPORT) --out $(LAYOUT_DIR)/release/manifest.csv $(VIEW_FILES) $(RELEASE_REPORT)

# Functional ECO on a signed-off layout
# An ECO applies a patch set to a copy of the sources, so that rtl/ and tb/ keep building the release that the ECO
# starts from. The copy also holds the layout, check and ECO scripts, which then find the patched netlist and write
# the ECO layout in the copy's own build folder. ECO_START_DIR names the start layout (its eco.odb, final.def and
# scan chain table) and ECO_START_NETLIST its synthesized netlist; by default both are the layout that the stages
# above build. ECO_PATCHES names the patch set and ECO_CONFIG the ECO's sign-off configuration. Between changes main
# holds neither: a change adds its patches to eco/patches/ and its configuration as signoff/$(TOP)_eco.toml.
ECO_START_DIR ?= $(FLOW_DIR)
ECO_START_NETLIST ?= $(SYNTH_NETLIST)
ECO_PATCHES ?= $(sort $(wildcard eco/patches/*.patch))
ECO_CONFIG ?= $(wildcard signoff/$(TOP)_eco.toml)
ECO_START_DEF := $(ECO_START_DIR)/final.def
eco_need = test -n "$(strip $(1))" || (echo "eco: $(2) is not set"; exit 1)

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_SRC)/build
ECO_FLOW := $(ECO_BUILD)/$(OUTLINE)/flow
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl))
ECO_SOURCES := $(ECO_SRC)/applied
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_PLAN := $(ECO_DIR)/plan.tsv
ECO_DB := $(ECO_FLOW)/eco.odb
ECO_DEF := $(ECO_FLOW)/final.def
ECO_NETLIST := $(ECO_FLOW)/final.v
ECO_SPEF := $(ECO_FLOW)/final.spef
ECO_GDS := $(ECO_FLOW)/final.gds
ECO_ENV := ECO_START_DB=$(abspath $(ECO_START_DIR)/eco.odb) ECO_START_SCAN=$(abspath $(ECO_START_DIR)/scan_chains.tsv) \
	ECO_PLAN=$(abspath $(ECO_PLAN)) $(FLOW_ENV)
ECO_RUN = $(ECO_ENV) $(PNR_RUN) $(ECO_SRC)/eco/$(1).tcl > $(ECO_FLOW)/eco_$(1).log 2>&1 || \
	(tail -20 $(ECO_FLOW)/eco_$(1).log; exit 1)
eco_copy_scripts = mkdir -p $(ECO_SRC) $(ECO_FLOW) && rm -rf $(ECO_SRC)/flow $(ECO_SRC)/scripts $(ECO_SRC)/eco \
	$(ECO_SRC)/tools && mkdir -p $(ECO_SRC)/tools && cp -r flow scripts eco $(ECO_SRC)/ && cp tools/*.sh tools/synth.tcl $(ECO_SRC)/tools/

.PHONY: eco-sources eco-synth eco-plan eco-layout eco-gds eco-check-rules eco-check-targets eco-equiv eco-scan-shift \
	eco-four-state eco-macro-gate eco-check-spares eco-views eco-check-abstract eco-bench eco-signoff eco-ci eco-layout-picture eco-report
eco-sources: $(ECO_SOURCES)

$(ECO_SOURCES): $(call stamp,eco_sources,$(ECO_PATCHES) $(RTL) $(MACRO_MODELS) $(wildcard tb/*.sv) design.json \
		constraints/func.sdc constraints/shift.sdc tools/synth.tcl scripts/eco_design.py)
	$(call eco_need,$(ECO_PATCHES),ECO_PATCHES)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/macros $(ECO_SRC)/constraints
	mkdir -p $(ECO_SRC)/tools
	cp -r rtl tb macros constraints design.json $(ECO_SRC)/
	cp tools/synth.tcl $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

# Synthesis of the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCES)
	mkdir -p $(ECO_BUILD)/synth
	($(call SYNTH_RUN_IN,$(ECO_SRC))) 2>&1 | tee $(ECO_BUILD)/synth/synth.log
	test -s $@ && touch $@

# Metal-only change on the spare cells
# ECO_GATES names the spare-cell netlist of a change. With it, the layout stages rewire spares of the start layout and
# route only the nets that they touch. Without it, they import the changed cones as new cells, repair and route them.
ECO_GATES ?= $(sort $(wildcard eco/patches/*.gates))
ECO_SPARES_DB := $(ECO_FLOW)/eco_spares.odb

eco-layout: $(ECO_DEF)

eco-plan: $(ECO_PLAN)

ifneq ($(strip $(ECO_GATES)),)
# Points that differ between the synthesized netlists, which the spare-cell netlist must cover
$(ECO_PLAN): $(ECO_START_NETLIST) $(ECO_SYNTH_NETLIST) $(call stamp,eco_diff,tools/eco_diff.sh)
	$(ECO_DIFF_RUN) $(ECO_START_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/diff
	grep -h 'diagnosis' $(ECO_DIR)/diff/diff.log > $@

$(ECO_SPARES_DB): $(ECO_PLAN) $(ECO_START_DEF) $(call stamp,eco_spares,$(ECO_GATES) eco/config.tcl eco/spares.tcl $(FLOW_SETTINGS) flow/stage_procs.tcl tools/tools.mk tools/eco.mk)
	test $(words $(ECO_GATES)) -eq 1 || (echo "eco: one spare-cell netlist at a time, not $(ECO_GATES)"; exit 1)
	$(eco_copy_scripts)
	ECO_GATES=$(abspath $(ECO_GATES)) $(call ECO_RUN,spares)

$(ECO_FLOW)/eco_routed.def: $(ECO_SPARES_DB) $(call stamp,eco_spare_route,eco/config.tcl eco/spare_route.tcl $(FLOW_SETTINGS) tools/tools.mk tools/eco.mk)
	$(eco_copy_scripts)
	$(call ECO_RUN,spare_route)

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) &: $(ECO_FLOW)/eco_routed.def $(call stamp,eco_spare_final,eco/config.tcl eco/spare_final.tcl scripts/def_splice.py $(FLOW_SETTINGS) flow/stage_procs.tcl tools/tools.mk tools/eco.mk)
	python3 scripts/def_splice.py --base $(ECO_FLOW)/eco_spares.def --routed $(ECO_FLOW)/eco_routed.def \
		--nets $(ECO_FLOW)/eco_touched_nets.txt --out $(ECO_DEF)
	$(eco_copy_scripts)
	$(call ECO_RUN,spare_final)
else
# Changed registers and their logic cones
$(ECO_PLAN): $(ECO_START_NETLIST) $(ECO_SYNTH_NETLIST) $(call stamp,eco_plan,tools/eco_diff.sh scripts/eco_cones.py)
	$(ECO_DIFF_RUN) $(ECO_START_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/diff
	python3 scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $(ECO_SYNTH_NETLIST) --diff $(ECO_DIR)/diff/report.json \
		--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' '$(FLOW_HOME)/platforms/asap7/lef/fake*.lef' \
		--out $@

# ECO stages on the start database: import of the cones, repair, routing and fill
$(ECO_FLOW)/eco_import.odb: $(ECO_PLAN) $(ECO_START_DEF) $(call stamp,eco_import,eco/config.tcl eco/import.tcl $(FLOW_SETTINGS) flow/stage_procs.tcl tools/tools.mk tools/eco.mk)
	$(eco_copy_scripts)
	$(call ECO_RUN,import)

$(ECO_FLOW)/eco_repair.odb: $(ECO_FLOW)/eco_import.odb $(call stamp,eco_repair,eco/config.tcl eco/repair.tcl $(FLOW_SETTINGS) flow/stage_procs.tcl tools/tools.mk tools/eco.mk)
	$(eco_copy_scripts)
	$(call ECO_RUN,repair)

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) &: $(ECO_FLOW)/eco_repair.odb $(call stamp,eco_route,eco/config.tcl eco/route.tcl $(FLOW_SETTINGS) flow/stage_procs.tcl tools/tools.mk tools/eco.mk)
	$(eco_copy_scripts)
	$(call ECO_RUN,route)

endif

# Spare cells of the ECO layout, against the placement table of the start layout and the ECO's list of used pins
eco-check-spares: $(ECO_DEF)
	CHECK_DEF=$(ECO_DEF) CHECK_SPARE_TABLE=$(abspath $(ECO_START_DIR)/spares.tsv) \
		CHECK_SPARE_USED=$(abspath $(ECO_FLOW)/eco_spares_used.tsv) CHECK_REPORT_DIR=$(ECO_FLOW)/reports \
		$(PNR_RUN) scripts/check_spares.tcl > $(ECO_FLOW)/check_spares.log 2>&1 || \
		(grep 'spare:' $(ECO_FLOW)/check_spares.log || tail -20 $(ECO_FLOW)/check_spares.log; exit 1)
	grep 'spare:' $(ECO_FLOW)/check_spares.log

# Timing at the register inputs that the ECO rebuilt
eco-report: $(ECO_DB)
	$(eco_copy_scripts)
	$(call ECO_RUN,report)
	grep '^eco_report:' $(ECO_FLOW)/eco_report.log

# GDS and picture of the ECO layout
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) $(call stamp,eco_gds,flow/gds.py)
	GDS_DEF=$(ECO_DEF) GDS_OUT=$@ klayout -zz -r flow/gds.py > $(ECO_FLOW)/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/gds.log; exit 1)

# Checks of the ECO layout, as for a full layout
eco-check-rules: $(ECO_DEF)
	CHECK_DEF=$(ECO_DEF) CHECK_REPORT_DIR=$(ECO_FLOW)/reports $(PNR_RUN) scripts/check_rules.tcl

eco-check-targets: $(ECO_DEF)
	CHECK_DEF=$(ECO_DEF) CHECK_SPEF=$(ECO_SPEF) $(PNR_RUN) scripts/check_targets.tcl

# A metal-only change keeps the start layout's logic, for which the search found no relation to the patched RTL
# (run equiv-eco-1, 12 minutes). It is proved in two steps instead: the patched synthesis against the patched RTL, and the ECO
# netlist against the patched synthesis, with each spare flop named after the register that it holds.
eco-equiv: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(eco_copy_scripts)
ifneq ($(strip $(ECO_GATES)),)
	$(ECO_SRC)/$(EQUIV_RUN) $(ECO_SYNTH_NETLIST) synth
	EQUIV_GOLDEN=$(abspath $(ECO_SYNTH_NETLIST)) EQUIV_RENAME=$(abspath $(ECO_FLOW)/eco_registers.tsv) \
		$(ECO_SRC)/$(EQUIV_RUN) $(ECO_NETLIST) final
else
	$(ECO_SRC)/$(EQUIV_RUN) $(ECO_NETLIST) final
endif

eco-scan-shift: $(ECO_NETLIST)
	SCAN_SIM_DIR=$(ECO_DIR)/scan $(SCAN_SHIFT_RUN) $(ECO_NETLIST) $(ECO_FLOW)/scan_chains.tsv

eco-four-state: $(ECO_SOURCES)
	RTL_DIR=$(ECO_SRC)/rtl OUT_DIR=$(ECO_DIR)/four_state $(FOUR_STATE_RUN)

eco-macro-gate: $(ECO_SOURCES)
	RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb OUT_DIR=$(ECO_DIR)/macro_gate THREADS=$(THREADS) $(MACRO_GATE_RUN)

# Bench of the patched RTL
eco-bench: $(ECO_SOURCES)
	$(call eco_need,$(ECO_CONFIG),ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco_bench

# Hand-off views of the ECO layout
# The views come from the copy's view script, which reads the ECO database. The abstract is checked against the
# pin order and the routed pins of the start layout, since the ECO must leave every pin as it was.
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_LOGS := $(ECO_VIEW_DIR)/logs
ECO_VIEW_ABSTRACT := $(ECO_VIEW_DIR)/$(TOP).lef $(ECO_VIEW_DIR)/$(TOP).v $(ECO_VIEW_DIR)/pin_order.csv \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).spef)
ECO_VIEW_CONSTRAINTS := $(ECO_VIEW_DIR)/$(TOP)_func.sdc $(ECO_VIEW_DIR)/$(TOP)_shift.sdc
ECO_VIEW_MODELS := $(foreach model,$(VIEW_MODEL_NAMES),$(ECO_VIEW_DIR)/$(TOP)_$(model).lib)
ECO_VIEW_RULES := $(foreach rule,reserved_tracks clock_trunks cell_padding,$(ECO_VIEW_DIR)/rule_$(rule).rpt)
ECO_VIEW_GDS := $(ECO_VIEW_DIR)/$(TOP).gds
ECO_VIEW_FILES := $(ECO_VIEW_GDS) $(ECO_VIEW_ABSTRACT) $(ECO_VIEW_CONSTRAINTS) $(ECO_VIEW_MODELS) $(ECO_VIEW_RULES)
ECO_VIEW_RUN = VIEW_DIR=$(abspath $(ECO_VIEW_DIR)) $(FLOW_ENV) $(PNR_RUN) $(ECO_SRC)/flow/views.tcl

eco-views: $(ECO_VIEW_FILES) eco-check-abstract
	mkdir -p $(ECO_VIEW_LOGS)
	VIEW_STEP=check VIEW_MODELS="$(VIEW_MODEL_NAMES)" $(ECO_VIEW_RUN) > $(ECO_VIEW_LOGS)/check.log 2>&1 || \
		(tail -20 $(ECO_VIEW_LOGS)/check.log; exit 1)
	grep 'views:' $(ECO_VIEW_LOGS)/check.log

$(ECO_VIEW_ABSTRACT) &: $(ECO_DEF) $(call stamp,eco_views,$(VIEW_INPUTS))
	mkdir -p $(ECO_VIEW_LOGS)
	$(eco_copy_scripts)
	VIEW_STEP=abstract $(ECO_VIEW_RUN) > $(ECO_VIEW_LOGS)/abstract.log 2>&1 || \
		(tail -20 $(ECO_VIEW_LOGS)/abstract.log; exit 1)

$(ECO_VIEW_CONSTRAINTS): $(ECO_VIEW_DIR)/$(TOP)_%.sdc: $(ECO_DEF) $(call stamp,eco_views,$(VIEW_INPUTS))
	mkdir -p $(ECO_VIEW_LOGS)
	VIEW_STEP=constraints VIEW_MODE=$* $(ECO_VIEW_RUN) > $(ECO_VIEW_LOGS)/constraints_$*.log 2>&1 || \
		(tail -20 $(ECO_VIEW_LOGS)/constraints_$*.log; exit 1)

$(ECO_VIEW_MODELS): $(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_DEF) $(call stamp,eco_views,$(VIEW_INPUTS))
	mkdir -p $(ECO_VIEW_LOGS)
	VIEW_STEP=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call view_corner,$(word 2,$(subst _, ,$*))) \
		$(ECO_VIEW_RUN) > $(ECO_VIEW_LOGS)/model_$*.log 2>&1 || (tail -20 $(ECO_VIEW_LOGS)/model_$*.log; exit 1)

$(ECO_VIEW_RULES) &: $(ECO_DEF) $(call stamp,eco_view_rules,$(FLOW_SETTINGS) scripts/check_rules.tcl tools/tools.mk)
	mkdir -p $(ECO_VIEW_LOGS)
	CHECK_DEF=$(ECO_DEF) CHECK_REPORT_DIR=$(ECO_VIEW_DIR) $(PNR_RUN) scripts/check_rules.tcl > $(ECO_VIEW_LOGS)/check_rules.log 2>&1 || \
		(tail -20 $(ECO_VIEW_LOGS)/check_rules.log; exit 1)

$(ECO_VIEW_GDS): $(ECO_GDS)
	mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

eco-check-abstract: $(ECO_VIEW_ABSTRACT) $(VIEW_ABSTRACT)
	mkdir -p $(ECO_VIEW_LOGS)
	cmp $(VIEW_DIR)/pin_order.csv $(ECO_VIEW_DIR)/pin_order.csv
	echo "eco: pin order equal to the start layout's"
	CHECK_LEF=$(ECO_VIEW_DIR)/$(TOP).lef CHECK_PIN_ORDER=$(VIEW_DIR)/pin_order.csv CHECK_DEF=$(ECO_START_DEF) \
		$(PNR_RUN) scripts/check_abstract.tcl > $(ECO_VIEW_LOGS)/check_abstract.log 2>&1 || \
		(grep 'check_abstract:' $(ECO_VIEW_LOGS)/check_abstract.log || tail -20 $(ECO_VIEW_LOGS)/check_abstract.log; exit 1)
	grep 'check_abstract:' $(ECO_VIEW_LOGS)/check_abstract.log

# README picture of the ECO layout
eco-layout-picture: $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=layout FLOW_PICTURE_DEF=$(ECO_DEF) FLOW_PICTURE_FILE=doc/images/layout$(PICTURE_SUFFIX).png \
		openroad -gui -exit flow/picture.tcl > $(ECO_FLOW)/picture_layout.log 2>&1 || (tail -20 $(ECO_FLOW)/picture_layout.log; exit 1)
	grep 'picture:' $(ECO_FLOW)/picture_layout.log

# Sign-off of the ECO and its bench check
ECO_SIGNOFF_PREREQUISITES := eco-gds eco-views eco-check-rules eco-check-spares eco-check-targets eco-equiv eco-scan-shift \
	eco-four-state eco-macro-gate eco-report

.PHONY: eco-signoff-prerequisites eco-check-pins
eco-signoff-prerequisites: $(ECO_SIGNOFF_PREREQUISITES)

# Pins and pin order of the ECO layout against release 1.0
eco-check-pins: $(ECO_VIEW_ABSTRACT)
	cmp $(PIN_REFERENCE)/pin_order.csv $(ECO_VIEW_DIR)/pin_order.csv
	echo "eco-check-pins: pin order equal to release 1.0"
	python3 scripts/lef_pins.py $(ECO_VIEW_DIR)/$(TOP).lef --compare $(PIN_REFERENCE)/lef_pins.csv

eco-signoff: $(ECO_SIGNOFF_PREREQUISITES)
	$(call eco_need,$(ECO_CONFIG),ECO_CONFIG)
	signoff run $(ECO_CONFIG) --out build/signoff/$(TOP)_eco

eco-ci: $(ECO_SOURCES)
	$(call eco_need,$(ECO_CONFIG),ECO_CONFIG)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco_ci

# Tool versions
versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) build/equiv build/signoff build/sdc $(STAMPS)
