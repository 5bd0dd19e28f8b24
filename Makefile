# Housefly-LPM: derived kit, synthesis, layout stages and checks. Tool commands are in tools/flow.mk.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := housefly_lpm
THREADS := 8
PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
BUILD := build
KIT_DIR := $(BUILD)/kit
FLOW_DIR := $(BUILD)/flow
SYNTH_DIR := $(FLOW_DIR)/synth
LOG_DIR := $(FLOW_DIR)/logs
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
BLOCK_DIR := flow/$(DESIGN)
FLOW_LIB := $(wildcard flow/lib/*.tcl)

.DEFAULT_GOAL := all

include tools/flow.mk
include tools/equiv.mk
include tests/checks.mk

.PHONY: all kit synth floorplan pdn global-place place clock route eco trim final gds handoff measure clock-report \
	picture final-picture doc-picture power-sources cases hold-buffers power-breakdown wire-report offset-drop offset-window \
	check-stack check-floorplan check-placed early ci ci-model ci-flow ci-signoff ci-epoch ci-ready signoff release-1-1-signoff release-1-2-signoff handoff-views release-1-1-handoff release-1-2-handoff clean-flow FORCE

all: place picture power-sources

# INPUT SUMS
# A stage's sum file holds the checksums of its inputs and changes only when one of them does, so a
# stage is redone exactly when the content of its inputs changes.
define input_sum
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# DERIVED KIT
KIT_SOURCES := flow/kit/derive_kit.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	$(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(PLATFORM_DIR)/KLayout/asap7.lyp

kit: $(KIT_DIR)/kit.tcl

$(KIT_DIR)/kit.sum: FORCE
	$(call input_sum,$(KIT_SOURCES))

$(KIT_DIR)/kit.tcl: $(KIT_DIR)/kit.sum
	tclsh flow/kit/derive_kit.tcl $(PLATFORM_DIR) $(KIT_DIR) | tee $(KIT_DIR)/derive_kit.log

check-stack: $(KIT_DIR)/kit.tcl
	@mkdir -p $(KIT_DIR)/stack_check
	STACK_CHECK_DIR=$(KIT_DIR)/stack_check $(LAYOUT) -exit flow/kit/check_stack.tcl \
		2>&1 | tee $(KIT_DIR)/stack_check/stack_check.log

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: $(KIT_DIR)/kit.tcl FORCE
	$(call input_sum,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/kit.tcl)

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@mkdir -p $(LOG_DIR)
	$(call synth_command,$(SYNTH_DIR)) 2>&1 | tee $(LOG_DIR)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes build/flow/STAGE.odb, .def and .v.
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global-place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb
clock: $(FLOW_DIR)/clock.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
trim: $(FLOW_DIR)/trim.odb
final: $(FLOW_DIR)/final.odb

LAYOUT_COMMON := $(FLOW_LIB) $(BLOCK_DIR)/setup.tcl $(SDC_FUNC) $(KIT_DIR)/kit.tcl $(LAYOUT_OPTIONS)

$(FLOW_DIR)/floorplan.sum: $(NETLIST) FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(NETLIST) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pin_order.tcl)

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/floorplan.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/floorplan.def $(BLOCK_DIR)/pdn.tcl)

$(FLOW_DIR)/global_place.sum: $(FLOW_DIR)/pdn.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/pdn.def $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/scan.tcl)

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/global_place.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/global_place.def $(BLOCK_DIR)/place.tcl)

$(FLOW_DIR)/clock.sum: $(FLOW_DIR)/place.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/place.def $(BLOCK_DIR)/clock.tcl)

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/clock.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/clock.def $(BLOCK_DIR)/route.tcl)

$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/route.def $(BLOCK_DIR)/eco.tcl)

$(FLOW_DIR)/trim.sum: $(FLOW_DIR)/eco.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/eco.def $(BLOCK_DIR)/trim.tcl)

$(FLOW_DIR)/final.sum: $(FLOW_DIR)/trim.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/trim.def $(BLOCK_DIR)/final.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum
	@mkdir -p $(LOG_DIR)
	$(call layout_command,$(BLOCK_DIR)/floorplan.tcl) 2>&1 | tee $(LOG_DIR)/floorplan.log

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sum
	@mkdir -p $(LOG_DIR)
	$(call layout_command,$(BLOCK_DIR)/pdn.tcl) 2>&1 | tee $(LOG_DIR)/pdn.log

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sum
	@mkdir -p $(LOG_DIR)
	FLOW_STEP=global $(call layout_command,$(BLOCK_DIR)/place.tcl) 2>&1 | tee $(LOG_DIR)/global_place.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sum
	@mkdir -p $(LOG_DIR)
	FLOW_STEP=detail $(call layout_command,$(BLOCK_DIR)/place.tcl) 2>&1 | tee $(LOG_DIR)/place.log

# From the clock tree on, the fast corner is timed too.
$(FLOW_DIR)/clock.odb: $(FLOW_DIR)/clock.sum
	@mkdir -p $(LOG_DIR)
	FLOW_CORNERS="SS FF" $(call layout_command,$(BLOCK_DIR)/clock.tcl) 2>&1 | tee $(LOG_DIR)/clock.log

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sum
	@mkdir -p $(LOG_DIR)
	FLOW_CORNERS="SS FF" $(call layout_command,$(BLOCK_DIR)/route.tcl) 2>&1 | tee $(LOG_DIR)/route.log

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sum
	@mkdir -p $(LOG_DIR)
	FLOW_CORNERS="SS FF" $(call layout_command,$(BLOCK_DIR)/eco.tcl) 2>&1 | tee $(LOG_DIR)/eco.log

$(FLOW_DIR)/trim.odb: $(FLOW_DIR)/trim.sum
	@mkdir -p $(LOG_DIR)
	FLOW_CORNERS="SS FF" $(call layout_command,$(BLOCK_DIR)/trim.tcl) 2>&1 | tee $(LOG_DIR)/trim.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sum
	@mkdir -p $(LOG_DIR)
	FLOW_CORNERS="SS FF" $(call layout_command,$(BLOCK_DIR)/final.tcl) 2>&1 | tee $(LOG_DIR)/final.log

# CHECKS AND VIEWS
check-floorplan: $(FLOW_DIR)/global_place.odb
	$(call layout_command,flow/check_floorplan.tcl) 2>&1 | tee $(LOG_DIR)/check_floorplan.log

check-placed: $(FLOW_DIR)/place.odb
	CHECK_LEGAL=1 CHECK_DEF=$(FLOW_DIR)/place.def $(call layout_command,flow/check_floorplan.tcl) \
		2>&1 | tee $(LOG_DIR)/check_placed.log

power-sources: $(FLOW_DIR)/power_sources.toml

$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/pdn.odb flow/power_sources.tcl
	POWER_SOURCES=$@ $(call layout_command,flow/power_sources.tcl) 2>&1 | tee $(LOG_DIR)/power_sources.log

# DROP AT ANOTHER FEED OFFSET
# The sign-off configuration with the feed array moved to FEED_OFFSET_X and FEED_OFFSET_Y from the
# block's origin, judged by the sign-off command's power and ir checks on the final layout. The
# defaults are the worst offset found by the placement estimate (runs/power_grid.rst).
OFFSET_DIR := $(BUILD)/offset
FEED_OFFSET_X ?= 12
FEED_OFFSET_Y ?= 20

offset-drop: $(FLOW_DIR)/final.gds
	@rm -rf $(OFFSET_DIR)/signoff
	@mkdir -p $(OFFSET_DIR)
	FEED_OFFSET_X=$(FEED_OFFSET_X) FEED_OFFSET_Y=$(FEED_OFFSET_Y) POWER_SOURCES=$(OFFSET_DIR)/power_sources.toml \
		$(call layout_command,flow/power_sources.tcl) > $(LOG_DIR)/offset_sources.log 2>&1
	python3 flow/feed_config.py signoff/$(DESIGN).toml $(OFFSET_DIR)/power_sources.toml > $(OFFSET_DIR)/$(DESIGN).toml
	signoff run $(OFFSET_DIR)/$(DESIGN).toml --only power,ir -j $(THREADS) --out $(OFFSET_DIR)/signoff \
		> $(OFFSET_DIR)/signoff.log 2>&1 || true
	grep -E "feed array" $(LOG_DIR)/offset_sources.log
	grep -E "^SIGNOFF" $(OFFSET_DIR)/signoff.log
	python3 -c 'import json, sys; [print(item["name"], item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' \
		$(OFFSET_DIR)/signoff/report.json | tee $(OFFSET_DIR)/drop.txt
	@test $$(grep -cE "^drop/(VDD|VSS) " $(OFFSET_DIR)/drop.txt) -eq 2 || { echo "offset-drop: no drop figure"; exit 1; }

# WINDOW OF FEED OFFSETS
# The feed offsets around the stated one within which the estimated drop stays within 3%, searched at
# one offset of every snap interval on the chip's placement grid. OFFSET_POWER names the
# instances.tsv of a sign-off power report of the final layout. The worst point of the window is then
# measured with offset-drop.
WINDOW_DIR := $(BUILD)/offset_window
OFFSET_POWER ?=

offset-window: $(FLOW_DIR)/final.odb $(FLOW_DIR)/power_sources.toml
	@test -n "$(OFFSET_POWER)" || { echo "offset-window: set OFFSET_POWER to a power report's instances.tsv"; exit 1; }
	FLOW_KIT_DIR=$(KIT_DIR) python3 flow/offset_window.py --layout $(FLOW_DIR)/final.def --power $(OFFSET_POWER) \
		--kit $(KIT_DIR) --sources $(FLOW_DIR)/power_sources.toml --jobs $(THREADS) --out $(WINDOW_DIR) \
		2>&1 | tee $(LOG_DIR)/offset_window.log

picture: $(FLOW_DIR)/place.png
final-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_KIT_DIR=$(KIT_DIR) PICTURE_DEF=$(FLOW_DIR)/place.def \
		PICTURE_PNG=$(abspath $@) openroad -gui -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTES=1 PICTURE_WIDTH=800 FLOW_KIT_DIR=$(KIT_DIR) \
		PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(abspath $@) openroad -gui -exit flow/picture.tcl \
		> $(LOG_DIR)/final_picture.log 2>&1

# The README's picture of the routed layout, committed in doc/figures: cells coloured by unit, the
# memories, the pass-through stages and the feed points of the sign-off configuration, without wires.
# OpenROAD's image takes eight highlight groups, fewer than the eleven units, so KLayout draws it.
doc-picture: $(FLOW_DIR)/final.odb flow/layout_figure.tcl flow/layout_figure.py signoff/$(DESIGN).toml
	FLOW_KIT_DIR=$(KIT_DIR) FIGURE_DEF=$(FLOW_DIR)/final.def FIGURE_DATA=$(FLOW_DIR)/layout_figure.txt \
		$(if $(FIGURE_JOINED),FIGURE_JOINED=$(FIGURE_JOINED)) \
		openroad -exit flow/layout_figure.tcl > $(LOG_DIR)/doc_picture.log 2>&1
	$(PYTHON) flow/layout_figure.py $(FLOW_DIR)/layout_figure.txt signoff/$(DESIGN).toml \
		doc/figures/layout.png 640 >> $(LOG_DIR)/doc_picture.log 2>&1

# Signal wire of a stage by the unit that drives each net: half perimeter, and routed length once
# routed. WIRE_STAGE names the stage, the final layout by default.
WIRE_STAGE ?= final

wire-report: $(FLOW_DIR)/$(WIRE_STAGE).odb flow/wire_report.tcl flow/units.tcl
	WIRE_STAGE=$(WIRE_STAGE) $(call layout_command,flow/wire_report.tcl) 2>&1 | tee $(LOG_DIR)/wire_$(WIRE_STAGE).log

# Hold buffers of the final layout by the cause of the path that each one fixes, timed at FF.
hold-buffers: $(FLOW_DIR)/final.odb flow/hold_buffers.tcl
	FLOW_CORNERS=FF $(call layout_command,flow/hold_buffers.tcl) 2>&1 | tee $(LOG_DIR)/hold_buffers.log

# Sign-off power by kind, by unit and by register group, read from the power folder of a sign-off
# run and the netlist and DEF that it signed off. The sums must come within 0.1 mW of the run's
# figures, and the routed length within 0.1% of its wire length.
POWER_DIR ?= $(BUILD)/signoff/$(DESIGN)/power
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_DEF ?= $(FLOW_DIR)/final.def
POWER_REPORT ?= $(BUILD)/power_breakdown.txt

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	python3 flow/power_breakdown.py $(POWER_DIR) $(POWER_NETLIST) $(POWER_REPORT) \
		--limits signoff/$(DESIGN).limits.toml --def $(POWER_DEF)

# GDS
# KLayout streams the final DEF with the derived layer map and merges the cells' layouts.
PYTHON := $(or $(PYTHON_EXE),python3)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream_gds.py $(KIT_DIR)/kit.tcl
	$(PYTHON) flow/stream_gds.py $(KIT_DIR) $(FLOW_DIR)/final.def $@ $(DESIGN) 2>&1 | tee $(LOG_DIR)/gds.log

# HAND-OFF VIEWS
# The views of the final database for chip integration: GDS, abstract, timing models, netlists,
# parasitics and constraints. The parasitics and timing model of each corner come from a layout
# session of their own, which also measures the mean clock arrivals that the constraints state.
# Every view is then read back by the tool that takes it: the GDS by KLayout, the abstract and both
# netlists by the layout tool, the parasitics, models and constraints by the timer. The abstract's pin
# shapes are also compared with those of release 1.0, so that the block stays a drop-in. All
# read-backs run, and the target fails when any of them fails.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PINS := tests/cases/pins_release_1_0.txt
HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_SDCS := $(SDC_FUNC) $(SDC_SHIFT)
HANDOFF_CORNERS := SS TT FF
TIMER := sta -no_splash -threads $(THREADS)

# Timer read-backs as VIEW:MODE:CORNER. The netlist is timed with the hand-off constraints and each
# corner's parasitics, and in shift mode at FF, where its hold binds. Each timing model is compared
# with the netlist under the same constraints in plain numbers.
HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),netlist:func:$(corner)) netlist:shift:FF \
	$(foreach corner,$(HANDOFF_CORNERS),numeric:func:$(corner) model:func:$(corner))

handoff-views: $(HANDOFF_WORK)/readback.done

$(HANDOFF_WORK)/views.done: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(HANDOFF_SDCS) \
		flow/handoff.tcl flow/handoff_corner.tcl flow/abstract_obstructions.py
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LOG_DIR)
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	for corner in $(HANDOFF_CORNERS); do \
		FLOW_CORNERS=$$corner $(call handoff_command,flow/handoff_corner.tcl) \
			2>&1 | tee $(LOG_DIR)/handoff_$$corner.log || exit 1; \
	done
	FLOW_CORNERS="$(HANDOFF_CORNERS)" $(call handoff_command,flow/handoff.tcl) 2>&1 | tee $(LOG_DIR)/handoff.log
	$(PYTHON) flow/abstract_obstructions.py $(HANDOFF_DIR)/$(DESIGN).lef 2>&1 | tee -a $(LOG_DIR)/handoff.log
	touch $@

$(HANDOFF_WORK)/readback.done: $(HANDOFF_WORK)/views.done flow/handoff_readback.tcl flow/handoff_timing.tcl \
		flow/measure/gds_layers.py tests/handoff/pin_shapes.py $(HANDOFF_PINS)
	@failed=0; \
	$(PYTHON) flow/measure/gds_layers.py $(HANDOFF_DIR)/$(DESIGN).gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(KIT_DIR)/asap7_m7.lyt 2>&1 | tee $(LOG_DIR)/handoff_readback_gds.log || failed=1; \
	python3 tests/handoff/pin_shapes.py compare $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_PINS) 2>&1 \
		| tee $(LOG_DIR)/handoff_readback_pins.log || failed=1; \
	for view in lef netlist physical; do \
		HANDOFF_VIEW=$$view $(call handoff_command,flow/handoff_readback.tcl) \
			> $(LOG_DIR)/handoff_readback_$$view.log 2>&1 || failed=1; \
		grep -h "^macro \|^supply \|^signal \|^M[67]: \|^M[45] pin band\|FLOW CHECK\|instances\|^read-back" \
			$(LOG_DIR)/handoff_readback_$$view.log; \
	done; \
	for check in $(HANDOFF_TIMING); do \
		IFS=: read view mode corner <<< "$$check"; \
		HANDOFF_VIEW=$$view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DESIGN=$(DESIGN) \
		HANDOFF_DIR=$(HANDOFF_DIR) FLOW_KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
			$(TIMER) -exit flow/handoff_timing.tcl > $(LOG_DIR)/handoff_timing_$${check//:/_}.log 2>&1 \
			|| failed=1; \
		grep -h "FAULT\|^note\|drive nothing\|without load\|without an arc\|slack\|^timing read-back" \
			$(LOG_DIR)/handoff_timing_$${check//:/_}.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "handoff: a read-back failed; see $(LOG_DIR)/handoff_*"; exit 1; fi
	touch $@


# MEASUREMENTS
# Targets that the sign-off command does not measure, each script on the final database or GDS with
# a MEASURE line. Every script runs; the target fails if any of them failed.
CORNERS := SS TT FF
MEASURE_SCRIPTS := slvt_share utilization strap_share

clock-report: $(FLOW_DIR)/final.odb
	@failed=0; for corner in $(CORNERS); do \
		FLOW_CORNERS=$$corner $(call layout_command,flow/clock_report.tcl) > $(LOG_DIR)/clock_$$corner.log 2>&1 \
			|| failed=1; \
		grep -h "^clock \|^  \|^MEASURE" $(LOG_DIR)/clock_$$corner.log; \
	done; exit $$failed

measure: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	@failed=0; \
	for script in $(MEASURE_SCRIPTS); do \
		$(call layout_command,flow/measure/$$script.tcl) > $(LOG_DIR)/measure_$$script.log 2>&1 || failed=1; \
	done; \
	CHECK_LEGAL=1 CHECK_DEF=$(FLOW_DIR)/final.def $(call layout_command,flow/check_floorplan.tcl) \
		> $(LOG_DIR)/measure_pins.log 2>&1 || failed=1; \
	$(PYTHON) flow/measure/gds_layers.py $(FLOW_DIR)/final.gds $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(KIT_DIR)/asap7_m7.lyt > $(LOG_DIR)/measure_gds_layers.log 2>&1 || failed=1; \
	for corner in $(CORNERS); do \
		FLOW_CORNERS=$$corner $(call layout_command,flow/clock_report.tcl) > $(LOG_DIR)/clock_$$corner.log 2>&1 \
			|| failed=1; \
	done; \
	grep -h "^MEASURE" $(foreach script,$(MEASURE_SCRIPTS) pins gds_layers,$(LOG_DIR)/measure_$(script).log) \
		$(foreach corner,$(CORNERS),$(LOG_DIR)/clock_$(corner).log) | tee $(FLOW_DIR)/reports/measure.rpt; \
	if [ $$failed -ne 0 ]; then echo "measure: some target failed or a script did not run; see $(LOG_DIR)"; fi; \
	exit $$failed

# TEST CASES
# The committed cases in tests/cases are made by the model's script. The sign-off run compares them
# with the copy made here.
cases:
	python3 model/make_cases.py $(BUILD)/cases

early: $(FLOW_DIR)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/global_place.def

# CONTINUOUS INTEGRATION
# The model's tests, the flow through placement with its own checks, the equivalence check of the
# placed netlist, the early sign-off run on the global placement, the four-state reset check, the
# unit test of the result merge, and the sign-off command's lock, design, bench, coverage and mutants
# checks. Coverage runs since the RTL freeze.
ci-model:
	python3 model/test_model.py

ci-flow: $(FLOW_DIR)/global_place.odb check-stack check-floorplan

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# The release 1.2 bench on the patched copy, and the model's tests there.
ci-epoch: epoch-src
	cd $(EPOCH_SRC) && python3 model/test_model.py
	signoff run signoff/$(DESIGN)_epoch.toml --only lock,design,bench -j $(THREADS)

ci-ready: ready-src
	cd $(READY_SRC) && python3 model/test_model.py
	signoff run signoff/$(DESIGN)_ready.toml --only lock,design,bench -j $(THREADS)

ci: ci-model ci-flow equiv early xcheck merge-test ci-signoff ci-epoch ci-ready

# RELEASE 1.2 ECO
# The reset epoch, the REVISION register and the spare cells, as an ECO on the final database of
# release 1.1. The patches in eco/epoch are applied to a copy of the RTL, the model and the benches,
# whose description (design.json) and file lists then name the copy. The patched RTL is synthesized
# with the flow's settings, and the patch script copies the cones that changed into the final
# database's netlist. The ECO stage places, repairs and routes the new cells alone, and its last
# stage is named final in its own folder, so that the measurements and checks run on it unchanged.
EPOCH_DIR := $(BUILD)/epoch
EPOCH_SRC := $(EPOCH_DIR)/src
EPOCH_SYNTH := $(EPOCH_DIR)/synth
EPOCH_FLOW := $(EPOCH_DIR)/flow
EPOCH_PATCHES := eco/epoch/rtl.patch eco/epoch/bench.patch eco/epoch/model.patch eco/epoch/xcheck.patch
EPOCH_SOURCES := $(wildcard rtl/*.sv sim/*.v sim/*.sv tb/*.sv tb/*.f model/*.py tests/xcheck/*) design.json
EPOCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EPOCH_SRC)/design.json"))["files"]))')
EPOCH_SETTINGS := FLOW_DIR=$(EPOCH_FLOW) EPOCH_START=$(FLOW_DIR)/final.odb EPOCH_START_SPEF=$(FLOW_DIR)/final.spef \
	EPOCH_PATCH=$(EPOCH_DIR)/patch.tcl
EPOCH_LAYOUT = $(subst FLOW_DIR=$(FLOW_DIR),,$(call layout_command,$(1)))

.PHONY: epoch-src epoch-synth epoch-patch epoch epoch-gds epoch-checks epoch-signoff

epoch-src: $(EPOCH_SRC)/design.json

$(EPOCH_DIR)/src.sum: FORCE
	$(call input_sum,$(EPOCH_PATCHES) $(EPOCH_SOURCES))

# Paths in the copy's description and file lists are rewritten to name the copy, and the netlist
# checks' files go to the ECO's check folder.
$(EPOCH_SRC)/design.json: $(EPOCH_DIR)/src.sum
	rm -rf $(EPOCH_SRC)
	mkdir -p $(EPOCH_SRC)
	cp --parents $(EPOCH_SOURCES) $(EPOCH_SRC)
	for patch in $(EPOCH_PATCHES); do patch -s -d $(EPOCH_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|sim|tb|model)/#"$(EPOCH_SRC)/\1/#' $(EPOCH_SRC)/design.json
	find $(EPOCH_SRC) -name '*.f' | xargs sed -i -E -e 's#^(rtl|sim|tb|tests)/#$(EPOCH_SRC)/\1/#' \
		-e 's#build/checks/#$(EPOCH_DIR)/checks/#'

epoch-synth: $(EPOCH_SYNTH)/$(DESIGN).v

$(EPOCH_SYNTH)/synth.sum: $(EPOCH_SRC)/design.json $(KIT_DIR)/kit.tcl FORCE
	$(call input_sum,$(EPOCH_RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/kit.tcl)

$(EPOCH_SYNTH)/$(DESIGN).v: $(EPOCH_SYNTH)/synth.sum
	@mkdir -p $(EPOCH_DIR)/logs
	$(call synth_command,$(EPOCH_SYNTH),$(EPOCH_RTL)) 2>&1 | tee $(EPOCH_DIR)/logs/synth.log

# The revision ties stay free inputs of the comparison, so that every read data bit keeps a tie.
epoch-patch: $(EPOCH_DIR)/patch.tcl

$(EPOCH_DIR)/patch.sum: $(EPOCH_SYNTH)/$(DESIGN).v $(FLOW_DIR)/final.odb FORCE
	$(call input_sum,flow/cone_patch.py $(EPOCH_SYNTH)/$(DESIGN).v $(FLOW_DIR)/final.v)

$(EPOCH_DIR)/patch.tcl: $(EPOCH_DIR)/patch.sum
	python3 flow/cone_patch.py --placed $(FLOW_DIR)/final.v --new $(EPOCH_SYNTH)/$(DESIGN).v \
		--lib $(shell tclsh <<< 'source $(KIT_DIR)/kit.tcl; puts [concat $$kit_libs(SS) $$kit_macro_libs]') \
		--opaque 'u_cfg_regs\.u_revision\..*' --ignore 'scan_out.*' --prefix epoch_eco \
		--tcl $@ --report $(EPOCH_DIR)/patch.rpt

epoch: $(EPOCH_FLOW)/final.odb

$(EPOCH_FLOW)/epoch.sum: $(EPOCH_DIR)/patch.tcl FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(EPOCH_DIR)/patch.tcl \
		$(BLOCK_DIR)/epoch.tcl $(BLOCK_DIR)/spares.tcl)

$(EPOCH_FLOW)/epoch.odb: $(EPOCH_FLOW)/epoch.sum
	@mkdir -p $(EPOCH_FLOW)/logs
	FLOW_CORNERS="SS FF" $(EPOCH_SETTINGS) $(call EPOCH_LAYOUT,$(BLOCK_DIR)/epoch.tcl) 2>&1 \
		| tee $(EPOCH_FLOW)/logs/epoch.log

$(EPOCH_FLOW)/final.sum: $(EPOCH_FLOW)/epoch.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(EPOCH_FLOW)/epoch.def $(BLOCK_DIR)/epoch_final.tcl)

$(EPOCH_FLOW)/final.odb: $(EPOCH_FLOW)/final.sum
	FLOW_CORNERS="SS FF" $(EPOCH_SETTINGS) $(call EPOCH_LAYOUT,$(BLOCK_DIR)/epoch_final.tcl) 2>&1 \
		| tee $(EPOCH_FLOW)/logs/final.log

epoch-gds: $(EPOCH_FLOW)/final.gds

$(EPOCH_FLOW)/final.gds: $(EPOCH_FLOW)/final.odb flow/stream_gds.py $(KIT_DIR)/kit.tcl
	$(PYTHON) flow/stream_gds.py $(KIT_DIR) $(EPOCH_FLOW)/final.def $@ $(DESIGN) 2>&1 | tee $(EPOCH_FLOW)/logs/gds.log

# OWN CHECKS OF THE ECO
# The four-state check of the patched copy runs with the epoch and sent flag deposited at 0 and at 1,
# on the RTL and on the ECO's final netlist. The other checks run in a make of their own with the
# ECO's folders; -o keeps that make from remaking the ECO's final stage by the release 1.1 rules.
EPOCH_CHECKS := $(EPOCH_DIR)/checks
EPOCH_NETLIST := $(EPOCH_FLOW)/final.v
EPOCH_MAKE = $(MAKE) -o $(EPOCH_FLOW)/final.odb -o $(EPOCH_FLOW)/final.gds FLOW_DIR=$(EPOCH_FLOW) \
	CHECK_DIR=$(EPOCH_CHECKS) MEMORY_FILES=$(EPOCH_SRC)/tb/sim_files.f \
	MEMORY_OPTIONS="$(call random_start_options,lpm_epoch)" \
	EQUIV_DESIGN=$(EPOCH_SRC)/design.json EQUIV_HINTS=$(EPOCH_SYNTH)/hints EQUIV_FINAL_DEPS=
EPOCH_OWN_CHECKS := epoch-measure epoch-xcheck epoch-xcheck-netlist epoch-scan-shift epoch-equiv-final \
	epoch-memory-checks merge-test
EPOCH_THRESHOLD_CELLS := $(EPOCH_CHECKS)/cells/threshold_cells.v

.PHONY: epoch-doc-picture epoch-offset-drop epoch-measure epoch-xcheck epoch-xcheck-netlist epoch-scan-shift epoch-equiv-final epoch-memory-checks

$(EPOCH_THRESHOLD_CELLS): tests/netlist/threshold_cells.py $(CELL_MODELS)
	python3 tests/netlist/threshold_cells.py $@ $(CELL_MODELS)

epoch-xcheck: $(EPOCH_SRC)/design.json
	@mkdir -p $(EPOCH_CHECKS)/xcheck
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(EPOCH_SRC)/tests/xcheck/rtl.f,tb_xcheck) +epoch=$$epoch \
			> $(EPOCH_CHECKS)/xcheck/rtl_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(EPOCH_CHECKS)/xcheck/rtl_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(EPOCH_CHECKS)/xcheck/rtl_epoch$$epoch.log || failed=1; \
	done; exit $$failed

epoch-xcheck-netlist: $(EPOCH_SRC)/design.json $(EPOCH_THRESHOLD_CELLS)
	@test -f $(EPOCH_NETLIST) || { echo "no netlist $(EPOCH_NETLIST)"; exit 1; }
	@mkdir -p $(EPOCH_CHECKS)/xcheck
	python3 $(EPOCH_SRC)/tests/xcheck/netlist_flops.py $(EPOCH_NETLIST) $(EPOCH_CHECKS)/xcheck/netlist_flops.svh
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(EPOCH_SRC)/tests/xcheck/netlist.f,tb_xcheck) +epoch=$$epoch \
			$(NETLIST_OPTIONS) $(EPOCH_NETLIST) > $(EPOCH_CHECKS)/xcheck/netlist_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(EPOCH_CHECKS)/xcheck/netlist_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(EPOCH_CHECKS)/xcheck/netlist_epoch$$epoch.log || failed=1; \
	done; exit $$failed

epoch-measure: $(EPOCH_FLOW)/final.gds
	$(EPOCH_MAKE) measure MEASURE_SCRIPTS="$(MEASURE_SCRIPTS) spare_distance"

# The ECO layout with the feed array at the worst point of release 1.1's offset window, judged by the
# sign-off command's power and ir checks. The ECO keeps the start database's grid, so the feed points
# come from release 1.1's grid stage.
EPOCH_OFFSET := $(EPOCH_DIR)/offset

epoch-offset-drop: $(EPOCH_FLOW)/final.gds
	@rm -rf $(EPOCH_OFFSET)/signoff
	@mkdir -p $(EPOCH_OFFSET)
	FEED_OFFSET_X=3.728 FEED_OFFSET_Y=1.280 POWER_SOURCES=$(EPOCH_OFFSET)/power_sources.toml \
		$(call layout_command,flow/power_sources.tcl) > $(EPOCH_OFFSET)/sources.log 2>&1
	python3 flow/feed_config.py signoff/$(DESIGN)_epoch.toml $(EPOCH_OFFSET)/power_sources.toml \
		> $(EPOCH_OFFSET)/$(DESIGN)_epoch.toml
	signoff run $(EPOCH_OFFSET)/$(DESIGN)_epoch.toml --only power,ir -j $(THREADS) --out $(EPOCH_OFFSET)/signoff \
		> $(EPOCH_OFFSET)/signoff.log 2>&1 || true
	grep -E "feed array" $(EPOCH_OFFSET)/sources.log
	grep -E "^SIGNOFF" $(EPOCH_OFFSET)/signoff.log
	python3 -c 'import json, sys; [print(item["name"], item["text"]) for item in json.load(open(sys.argv[1]))["checks"]["ir"]["items"]]' \
		$(EPOCH_OFFSET)/signoff/report.json | tee $(EPOCH_OFFSET)/drop.txt
	@test $$(grep -cE "^drop/(VDD|VSS) " $(EPOCH_OFFSET)/drop.txt) -eq 2 || { echo "epoch-offset-drop: no drop figure"; exit 1; }

# The scan bench's file list names the threshold cells of the release check folder.
epoch-scan-shift: $(THRESHOLD_CELLS)
	$(EPOCH_MAKE) scan-shift CHECK_NETLIST=$(EPOCH_NETLIST) SCAN_REPORT=$(EPOCH_FLOW)/reports/scan_chains.rpt

epoch-equiv-final: $(EPOCH_SRC)/design.json
	$(EPOCH_MAKE) equiv-eco EQUIV_ECO_NETLIST=$(EPOCH_SYNTH)/$(DESIGN).v

epoch-memory-checks: $(EPOCH_SRC)/design.json
	$(EPOCH_MAKE) memory-checks

# The README's picture, drawn from the ECO layout.
epoch-doc-picture: $(EPOCH_FLOW)/final.gds
	$(EPOCH_MAKE) doc-picture

epoch-checks: $(EPOCH_FLOW)/final.gds
	failed=0; \
	for check in $(EPOCH_OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	exit $$failed


release-1-1-handoff: handoff-views

epoch-signoff: $(EPOCH_FLOW)/final.gds cases
	signoff run signoff/$(DESIGN)_epoch.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# RELEASE 1.3
# Response ready from registers and REVISION 0x13, as a metal-only ECO on the final database of
# release 1.2. The patches in eco/ready are applied after those of eco/epoch to a copy in build/ready/src.
READY_DIR := $(BUILD)/ready
READY_SRC := $(READY_DIR)/src
READY_SYNTH := $(READY_DIR)/synth
READY_FLOW := $(READY_DIR)/flow
READY_PATCHES := $(EPOCH_PATCHES) $(wildcard eco/ready/*.patch)
READY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(READY_SRC)/design.json"))["files"]))')

.PHONY: ready-src ready-synth

ready-src: $(READY_SRC)/design.json

$(READY_DIR)/src.sum: FORCE
	$(call input_sum,$(READY_PATCHES) $(EPOCH_SOURCES))

$(READY_SRC)/design.json: $(READY_DIR)/src.sum
	rm -rf $(READY_SRC)
	mkdir -p $(READY_SRC)
	cp --parents $(EPOCH_SOURCES) $(READY_SRC)
	for patch in $(READY_PATCHES); do patch -s -d $(READY_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|sim|tb|model)/#"$(READY_SRC)/\1/#' $(READY_SRC)/design.json
	find $(READY_SRC) -name '*.f' | xargs sed -i -E -e 's#^(rtl|sim|tb|tests)/#$(READY_SRC)/\1/#' \
		-e 's#build/checks/#$(READY_DIR)/checks/#'

ready-synth: $(READY_SYNTH)/$(DESIGN).v

$(READY_SYNTH)/synth.sum: $(READY_SRC)/design.json $(KIT_DIR)/kit.tcl FORCE
	$(call input_sum,$(READY_RTL) $(SDC_FUNC) tools/synth.tcl $(KIT_DIR)/kit.tcl)

$(READY_SYNTH)/$(DESIGN).v: $(READY_SYNTH)/synth.sum
	@mkdir -p $(READY_DIR)/logs
	$(call synth_command,$(READY_SYNTH),$(READY_RTL)) 2>&1 | tee $(READY_DIR)/logs/synth.log

# The layout edit: the netlist edit on release 1.2's final database, the wires mended where pins
# left them, the new links routed on M2 to M4 in a scratch session that holds every other wire, and
# the links spliced into the DEF. Nothing else is redrawn.
READY_SETTINGS := FLOW_DIR=$(READY_FLOW) READY_START=$(EPOCH_FLOW)/final.odb READY_START_SPEF=$(EPOCH_FLOW)/final.spef
READY_LAYOUT = $(subst FLOW_DIR=$(FLOW_DIR),,$(call layout_command,$(1)))

.PHONY: ready ready-gds

ready: $(READY_FLOW)/final.odb

$(READY_FLOW)/edit.sum: $(EPOCH_FLOW)/final.odb FORCE
	$(call input_sum,$(LAYOUT_COMMON) $(EPOCH_FLOW)/final.def $(EPOCH_FLOW)/final.spef $(BLOCK_DIR)/ready.tcl)

$(READY_FLOW)/ready_edit.def: $(READY_FLOW)/edit.sum
	@mkdir -p $(READY_FLOW)/logs
	FLOW_CORNERS="SS FF" $(READY_SETTINGS) $(call READY_LAYOUT,$(BLOCK_DIR)/ready.tcl) 2>&1 \
		| tee $(READY_FLOW)/logs/ready.log

$(READY_FLOW)/ready_mended.def: $(READY_FLOW)/ready_edit.def flow/wire_mend.py
	python3 flow/wire_mend.py mend $< $(READY_FLOW)/reports/ready_pins.txt $@ $(READY_FLOW)/ready_taps.txt \
		2>&1 | tee $(READY_FLOW)/logs/mend.log

$(READY_FLOW)/ready_route.def: $(READY_FLOW)/ready_mended.def $(BLOCK_DIR)/ready_route.tcl
	$(READY_SETTINGS) $(call READY_LAYOUT,$(BLOCK_DIR)/ready_route.tcl) 2>&1 | tee $(READY_FLOW)/logs/ready_route.log

$(READY_FLOW)/ready.def: $(READY_FLOW)/ready_route.def flow/wire_mend.py
	python3 flow/wire_mend.py splice $(READY_FLOW)/ready_mended.def $< $(READY_FLOW)/reports/ready_pins.txt $@ \
		2>&1 | tee $(READY_FLOW)/logs/splice.log

$(READY_FLOW)/final.odb: $(READY_FLOW)/ready.def $(BLOCK_DIR)/ready_final.tcl
	FLOW_CORNERS="SS FF" $(READY_SETTINGS) $(call READY_LAYOUT,$(BLOCK_DIR)/ready_final.tcl) 2>&1 \
		| tee $(READY_FLOW)/logs/final.log

ready-gds: $(READY_FLOW)/final.gds

$(READY_FLOW)/final.gds: $(READY_FLOW)/final.odb flow/stream_gds.py $(KIT_DIR)/kit.tcl
	$(PYTHON) flow/stream_gds.py $(KIT_DIR) $(READY_FLOW)/final.def $@ $(DESIGN) 2>&1 | tee $(READY_FLOW)/logs/gds.log

# The own checks of the release 1.3 layout, as those of release 1.2 on its copy and netlist.
READY_CHECKS := $(READY_DIR)/checks
READY_NETLIST := $(READY_FLOW)/final.v
READY_MAKE = $(MAKE) -o $(READY_FLOW)/final.odb -o $(READY_FLOW)/final.gds FLOW_DIR=$(READY_FLOW) \
	CHECK_DIR=$(READY_CHECKS) MEMORY_FILES=$(READY_SRC)/tb/sim_files.f \
	MEMORY_OPTIONS="$(call random_start_options,lpm_epoch)" \
	EQUIV_DESIGN=$(READY_SRC)/design.json EQUIV_HINTS=$(READY_SYNTH)/hints EQUIV_FINAL_DEPS=
READY_OWN_CHECKS := ready-measure ready-xcheck ready-xcheck-netlist ready-scan-shift ready-equiv-final \
	ready-memory-checks merge-test mask-list

.PHONY: ready-measure ready-xcheck ready-xcheck-netlist ready-scan-shift ready-equiv-final ready-memory-checks \
	mask-list ready-doc-picture ready-checks

ready-xcheck: $(READY_SRC)/design.json
	@mkdir -p $(READY_CHECKS)/xcheck
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(READY_SRC)/tests/xcheck/rtl.f,tb_xcheck) +epoch=$$epoch \
			> $(READY_CHECKS)/xcheck/rtl_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(READY_CHECKS)/xcheck/rtl_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(READY_CHECKS)/xcheck/rtl_epoch$$epoch.log || failed=1; \
	done; exit $$failed

READY_THRESHOLD_CELLS := $(READY_CHECKS)/cells/threshold_cells.v

$(READY_THRESHOLD_CELLS): tests/netlist/threshold_cells.py $(CELL_MODELS)
	python3 tests/netlist/threshold_cells.py $@ $(CELL_MODELS)

ready-xcheck-netlist: $(READY_SRC)/design.json $(READY_THRESHOLD_CELLS)
	@test -f $(READY_NETLIST) || { echo "no netlist $(READY_NETLIST)"; exit 1; }
	@mkdir -p $(READY_CHECKS)/xcheck
	python3 $(READY_SRC)/tests/xcheck/netlist_flops.py $(READY_NETLIST) $(READY_CHECKS)/xcheck/netlist_flops.svh
	@failed=0; for epoch in 0 1; do \
		timeout $(CHECK_TIMEOUT) $(call sim_command,$(READY_SRC)/tests/xcheck/netlist.f,tb_xcheck) +epoch=$$epoch \
			$(NETLIST_OPTIONS) $(READY_NETLIST) > $(READY_CHECKS)/xcheck/netlist_epoch$$epoch.log 2>&1; \
		grep -h 'ERROR\|passed' $(READY_CHECKS)/xcheck/netlist_epoch$$epoch.log; \
		grep -Eq $(ALL_PASSED) $(READY_CHECKS)/xcheck/netlist_epoch$$epoch.log || failed=1; \
	done; exit $$failed

ready-measure: $(READY_FLOW)/final.gds
	$(READY_MAKE) measure MEASURE_SCRIPTS="$(MEASURE_SCRIPTS) spare_distance"

ready-scan-shift: $(THRESHOLD_CELLS)
	$(READY_MAKE) scan-shift CHECK_NETLIST=$(READY_NETLIST) SCAN_REPORT=$(READY_FLOW)/reports/scan_chains.rpt

ready-equiv-final: $(READY_SRC)/design.json $(READY_SYNTH)/$(DESIGN).v
	$(READY_MAKE) equiv-eco EQUIV_ECO_NETLIST=$(READY_SYNTH)/$(DESIGN).v

ready-memory-checks: $(READY_SRC)/design.json
	$(READY_MAKE) memory-checks

# The mask list: layers of the release 1.3 GDS that differ from release 1.2's, on merged shapes. Any
# layer outside V1 to M4 fails it.
mask-list: $(READY_FLOW)/final.gds $(EPOCH_FLOW)/final.gds
	$(PYTHON) flow/mask_list.py $(EPOCH_FLOW)/final.gds $(READY_FLOW)/final.gds \
		--report $(READY_FLOW)/reports/mask_list.rpt --windows $(READY_FLOW)/reports/changed_places.txt

# DRC COVERAGE OF THE CHANGE
# The sign-off drc check draws a weighted sample of windows. After the main run, make drc-seeds runs it
# alone with the seeds of DRC_SEEDS, and make drc-coverage lists every window that a changed shape
# touches, with the run that drew it, and fails on a window that no run drew.
DRC_SEEDS ?= 1 2 3 4
DRC_MAIN := $(BUILD)/signoff/$(DESIGN)-ready

.PHONY: drc-seeds drc-coverage ready-arcs

drc-seeds: $(READY_FLOW)/final.gds
	failed=0; for seed in $(DRC_SEEDS); do \
		signoff run signoff/$(DESIGN)_ready.toml --only drc --seed $$seed -j $(THREADS) \
			--out $(READY_DIR)/drc_seed$$seed > $(READY_DIR)/drc_seed$$seed.log 2>&1 || failed=1; \
		tail -1 $(READY_DIR)/drc_seed$$seed.log; \
	done; exit $$failed

drc-coverage:
	$(PYTHON) flow/drc_windows.py $(READY_FLOW)/reports/changed_places.txt $(DRC_MAIN) \
		$(foreach seed,$(DRC_SEEDS),$(READY_DIR)/drc_seed$(seed)) --gds $(READY_FLOW)/final.gds \
		| tee $(READY_FLOW)/reports/drc_coverage.rpt

# The chN_rsp_ready output arcs on the main sign-off run's layout and parasitics, setup at SS and hold
# at FF, by the open timer with the functional constraints.
ready-arcs:
	@for corner in SS FF; do \
		SIGNOFF_DIR=$(DRC_MAIN) ARC_CORNER=$$corner FLOW_KIT_DIR=$(KIT_DIR) FLOW_SDC="$(SDC_FUNC)" \
			PORT_ARCS="ch0_rsp_ready ch1_rsp_ready ch2_rsp_ready ch3_rsp_ready" \
			openroad -exit flow/port_arcs.tcl > $(READY_DIR)/arcs_$$corner.log 2>&1 || exit 1; \
		grep "^ARC" $(READY_DIR)/arcs_$$corner.log; \
	done | tee $(READY_FLOW)/reports/ready_arcs.rpt

ready-doc-picture: $(READY_FLOW)/final.gds
	$(READY_MAKE) doc-picture FIGURE_JOINED=$(READY_FLOW)/reports/ready_joined.rpt

ready-checks: $(READY_FLOW)/final.gds
	failed=0; \
	for check in $(READY_OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	exit $$failed

# The hand-off views of the release 1.3 layout, in build/ready/handoff, with every read-back.
# release-1-2-handoff and release-1-1-handoff make those of the earlier layouts.
handoff: $(READY_FLOW)/final.gds
	$(READY_MAKE) handoff-views HANDOFF_DIR=$(READY_DIR)/handoff

release-1-2-handoff: $(EPOCH_FLOW)/final.gds
	$(EPOCH_MAKE) handoff-views HANDOFF_DIR=$(EPOCH_DIR)/handoff

# SIGN-OFF
# Every stage of release 1.1 to the GDS, the release 1.2 ECO on it, the release 1.3 ECO on that, the
# own checks of the release 1.3 layout and its whole sign-off run. All of them run, and the target
# fails when any of them fails. release-1-2-signoff and release-1-1-signoff sign off the earlier
# layouts as they were released.
OWN_CHECKS := measure xcheck xcheck-netlist scan-shift equiv-final memory-checks merge-test
SIGNOFF_FLAGS :=

signoff: $(READY_FLOW)/final.gds $(READY_SYNTH)/$(DESIGN).v cases
	failed=0; \
	for check in $(READY_OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	signoff run signoff/$(DESIGN)_ready.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	exit $$failed

release-1-2-signoff: $(EPOCH_FLOW)/final.gds cases
	failed=0; \
	for check in $(EPOCH_OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	signoff run signoff/$(DESIGN)_epoch.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	exit $$failed

release-1-1-signoff: $(FLOW_DIR)/final.gds cases
	failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	exit $$failed

clean-flow:
	rm -rf $(FLOW_DIR) $(KIT_DIR)

FORCE:
