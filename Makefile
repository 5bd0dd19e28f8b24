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

# SIGN-OFF BENCH
# The sign-off bench is release 1.1's bench, which the sign-off limits hold unchanged, with the
# patches of tb/patches applied in order to a copy in build/bench; design.json names the copy.
BENCH_DIR := $(BUILD)/bench
BENCH := $(BENCH_DIR)/tb_housefly_lpm.sv
BENCH_PATCHES := $(sort $(wildcard tb/patches/*.patch))

include tools/flow.mk
include tools/equiv.mk
include tests/checks.mk

.PHONY: all bench kit synth floorplan pdn global-place place clock route eco trim final gds handoff measure clock-report \
	picture final-picture doc-picture power-sources cases hold-buffers power-breakdown wire-report offset-drop offset-window \
	check-stack check-floorplan check-placed early ci ci-model ci-flow ci-signoff signoff handoff-views handoff clean-flow FORCE

all: place picture power-sources

# INPUT SUMS
# A stage's sum file holds the checksums of its inputs and changes only when one of them does, so a
# stage is redone exactly when the content of its inputs changes.
define input_sum
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

bench: $(BENCH)

$(BENCH_DIR)/bench.sum: FORCE
	$(call input_sum,tb/tb_housefly_lpm.sv $(BENCH_PATCHES))

$(BENCH): $(BENCH_DIR)/bench.sum
	rm -f $@
	cp tb/tb_housefly_lpm.sv $(BENCH_DIR)/
	for patch in $(BENCH_PATCHES); do patch -s -d $(BENCH_DIR) -p2 --no-backup-if-mismatch < $$patch || exit 1; done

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
	$(call input_sum,$(LAYOUT_COMMON) $(FLOW_DIR)/place.def $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/spares.tcl)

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
MEASURE_SCRIPTS := slvt_share utilization strap_share spare_distance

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
# unit test of the result merge, the sign-off command's lock, design, bench, coverage and mutants
# checks, and the bench at three engines. Coverage runs since the RTL freeze.
ci-model:
	python3 model/test_model.py

ci-flow: $(FLOW_DIR)/global_place.odb check-stack check-floorplan

ci-signoff: $(BENCH)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci: ci-model ci-flow equiv early xcheck merge-test ci-signoff bench-engines3

# SIGN-OFF
# Every stage to the GDS, the own checks of the final layout and its whole sign-off run. All of them
# run, and the target fails when any of them fails.
OWN_CHECKS := measure xcheck xcheck-netlist scan-shift equiv-final memory-checks merge-test
SIGNOFF_FLAGS :=

signoff: $(FLOW_DIR)/final.gds $(BENCH) cases
	failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed=1; done; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=1; \
	exit $$failed

# The hand-off views of the final layout, in build/handoff, with every read-back.
handoff: handoff-views

clean-flow:
	rm -rf $(FLOW_DIR) $(KIT_DIR)

FORCE:
