# Lynton-C2C build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
SLICE_DIR := $(BUILD)/c2c_slice

RTL := rtl/c2c_pkg.sv $(filter-out rtl/c2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Stages rerun when the content of their inputs changes, not their dates.
# A stamp holds the md5 sum of the inputs and the tool versions, and is
# rewritten only when that sum changes.
update_stamp = @{ md5sum $(1); echo '$(TOOL_VERSIONS)'; } | md5sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

.PHONY: FORCE
FORCE:

$(SYNTH_DIR) $(SLICE_DIR):
	mkdir -p $@

# Synthesis of every level

SLICE_SDC := constraints/c2c_slice_func.sdc
SLICE_CONSTRAINTS := $(SLICE_SDC) constraints/c2c_slice_common.sdc
TOP_SDC := $(or $(wildcard constraints/c2c_top_func.sdc),-)
TOP_CONSTRAINTS := $(wildcard constraints/c2c_top_*.sdc)
TOP8_SDC := $(or $(wildcard constraints/c2c_top8_func.sdc),-)
TOP8_CONSTRAINTS := $(wildcard constraints/c2c_top8_*.sdc) constraints/c2c_top_common.sdc

$(SYNTH_DIR)/rtl.f: FORCE | $(SYNTH_DIR)
	@printf '%s\n' $(RTL) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/c2c_slice.md5: FORCE | $(SYNTH_DIR)
	$(call update_stamp,$(RTL) tools/synth.tcl $(SLICE_CONSTRAINTS))

$(SYNTH_DIR)/c2c_top.md5: FORCE | $(SYNTH_DIR)
	$(call update_stamp,$(RTL) tools/synth.tcl $(TOP_CONSTRAINTS))

$(SYNTH_DIR)/c2c_top8.md5: FORCE | $(SYNTH_DIR)
	$(call update_stamp,$(RTL) tools/synth.tcl $(TOP8_CONSTRAINTS))

$(SYNTH_DIR)/c2c_slice.v: $(SYNTH_DIR)/c2c_slice.md5 $(SYNTH_DIR)/rtl.f
	$(call synth_level,c2c_slice,$@,$(SLICE_SDC),$(SYNTH_DIR)/rtl.f,)

# Each block keeps every slice as a black box
$(SYNTH_DIR)/c2c_top.v: $(SYNTH_DIR)/c2c_top.md5 $(SYNTH_DIR)/rtl.f
	$(call synth_level,c2c_top,$@,$(TOP_SDC),$(SYNTH_DIR)/rtl.f,c2c_slice)

$(SYNTH_DIR)/c2c_top8.v: $(SYNTH_DIR)/c2c_top8.md5 $(SYNTH_DIR)/rtl.f
	$(call synth_level,c2c_top8,$@,$(TOP8_SDC),$(SYNTH_DIR)/rtl.f,c2c_slice)

.PHONY: synth
synth: $(SYNTH_DIR)/c2c_slice.v $(SYNTH_DIR)/c2c_top.v $(SYNTH_DIR)/c2c_top8.v
	@for level in c2c_slice c2c_top c2c_top8; do \
	  printf '%-10s ' $$level; grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/$$level.results.txt | tr '\n' ' '; echo; \
	done

# Slice floorplan, power grid and scan swap

SLICE_ENV := SLICE_BUILD=$(SLICE_DIR) SLICE_NETLIST=$(SYNTH_DIR)/c2c_slice.v SLICE_SDC=$(SLICE_SDC)

$(SLICE_DIR)/2_floorplan.md5: FORCE $(SYNTH_DIR)/c2c_slice.v | $(SLICE_DIR)
	$(call update_stamp,$(SYNTH_DIR)/c2c_slice.v flow/slice/floorplan.tcl flow/slice/pins.tcl \
	  flow/slice/pdn.tcl flow/common/kit.tcl flow/common/hooks.tcl flow/common/scan_swap.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.md5 $(SYNTH_DIR)/c2c_slice.v
	$(SLICE_ENV) $(call pnr_stage,flow/slice/floorplan.tcl,$(SLICE_DIR)/2_floorplan.log)
	@grep -E '^(floorplan|scan swap):' $(SLICE_DIR)/2_floorplan.log

.PHONY: slice-floorplan
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb

# Slice placement, scan stitch and repair

$(SLICE_DIR)/3_place.md5: FORCE $(SLICE_DIR)/2_floorplan.odb | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/2_floorplan.def flow/slice/place.tcl flow/common/kit.tcl flow/common/hooks.tcl \
	  flow/common/scan_stitch.tcl tools/hooks/slice_place_end.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.md5 $(SLICE_DIR)/2_floorplan.odb
	$(SLICE_ENV) $(call pnr_stage,flow/slice/place.tcl,$(SLICE_DIR)/3_place.log)
	@grep -E '^(place|scan stitch):' $(SLICE_DIR)/3_place.log

$(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v: $(SLICE_DIR)/3_place.odb

$(SLICE_DIR)/3_place.png: $(SLICE_DIR)/3_place.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
	  > $(SLICE_DIR)/3_place_picture.log 2>&1

.PHONY: slice-place
slice-place: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.png

# Placed slice against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(SLICE_DIR)/3_place.def
	python3 scripts/check_floorplan.py $(SLICE_DIR)/3_place.def

# Placed slack of both levels against the open items, the top's with the
# latencies of its clock trees
.PHONY: check-slack
check-slack: place-top-slack
	python3 scripts/check_slack.py $(SLICE_DIR)/3_place.log $(PLACE_TOP_LOG) tb/pending

# Routed slack and router faults of both levels against the open items
.PHONY: check-route
check-route:
	python3 scripts/check_route.py --slices top=6 --slices top8=8 tb/pending slice $(SLICE_DIR)/5_eco.log \
	  top $(BUILD)/c2c_top/6_route.log top8 $(BUILD)/c2c_top8/6_route.log

# Models, bench and CI

.PHONY: model bench ci
model:
	bash model/run_models.sh

bench:
	signoff run signoff/c2c_slice.toml --only design,bench --out $(BUILD)/bench/c2c_slice
	signoff run signoff/c2c_top.toml --only design,bench --out $(BUILD)/bench/c2c_top
	signoff run signoff/c2c_top8.toml --only design,bench --out $(BUILD)/bench/c2c_top8

ci:
	bash scripts/ci.sh

# Every level from the sources to GDS, the slice once and both blocks, the
# whole sign-off of each level (slice first), then the project's own checks
# of both blocks. Outside CI. A recorded run passes SIGNOFF_FLAGS=--record;
# the command takes --release only without --record, so the release runs
# follow as runs of their own. SIGNOFF_JOBS sets the sign-off runs' parallel
# jobs apart from the flow's threads, which synthesis depends on.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
OWN_CHECKS := flat-timing counter-latency check-targets scan-shift scan-shift-top reset-x equivalence ir-slice ir-top \
  check-views check-ports cell-classes reset-sweep handoff
OWN_CHECKS8 := flat-timing8 counter-latency8 check-targets8 scan-shift-top8 reset-x8 equivalence-top8 ir-top8 \
  check-ports8 cell-classes8 reset-sweep8 handoff8
.PHONY: signoff
signoff: ci-flow
	@status=0; \
	signoff run signoff/c2c_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/c2c_slice || status=1; \
	signoff run signoff/c2c_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/c2c_top || status=1; \
	signoff run signoff/c2c_top8.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/c2c_top8 || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS8) || status=1; \
	exit $$status

# The flow at full size through routing and the hand-off views, both levels
CI_FLOW_TARGETS := synth slice-place slice-cts slice-route slice-eco slice-final top-place top-route top-final \
  top8-place top8-route top8-final
-include flow/top/top.mk
-include flow/slice/backend.mk

# Own checks and tool-specific runs, one include each
-include $(wildcard scripts/mk/*.mk)
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))

.PHONY: ci-flow
ci-flow: $(CI_FLOW_TARGETS)
