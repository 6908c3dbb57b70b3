# Equivalence of each level's last netlist with the RTL

EQUIV_DIR := $(BUILD)/equivalence
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 3600

# Last netlist of each level: routed once it exists
SLICE_EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.v) $(BUILD)/c2c_slice/3_place.v)
TOP_EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_top/7_final.v) $(BUILD)/synth/c2c_top.v)
TOP8_EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_top8/7_final.v) $(BUILD)/synth/c2c_top8.v)
EQUIV8_DIR := $(BUILD)/equivalence8

equiv_run = THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/eqcheck/run.sh $(1) $(2) $(EQUIV_DIR)/$(3)

.PHONY: equivalence equivalence-slice equivalence-top equivalence-bad equivalence8 equivalence-top8 equivalence-top8-bad
equivalence: equivalence-slice equivalence-top
equivalence8: equivalence-top8

equivalence-slice:
	$(call equiv_run,slice,$(SLICE_EQUIV_NETLIST),slice)

equivalence-top:
	$(call equiv_run,top,$(TOP_EQUIV_NETLIST),top)

# Change one gate of the slice netlist: the proof must fail with exit 1
equivalence-bad:
	@mkdir -p $(EQUIV_DIR)/bad
	python3 tools/eqcheck/change_gate.py $(SLICE_EQUIV_NETLIST) $(EQUIV_DIR)/bad/changed.v
	@status=0; $(call equiv_run,slice,$(EQUIV_DIR)/bad/changed.v,slice_bad) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-bad: PASS, the changed gate was found"; \
	else echo "equivalence-bad: FAIL, exit $$status instead of 1"; exit 1; fi

# The eight-slice block, with the routed slice proven once above
equivalence-top8:
	THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/eqcheck/run.sh top8 $(TOP8_EQUIV_NETLIST) $(EQUIV8_DIR)/top8

# Change one gate of the block's own logic: the proof must fail with exit 1
equivalence-top8-bad:
	@mkdir -p $(EQUIV8_DIR)/bad
	python3 tools/eqcheck/change_gate.py $(TOP8_EQUIV_NETLIST) $(EQUIV8_DIR)/bad/changed.v --instance _0
	@status=0; THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/eqcheck/run.sh top8 $(EQUIV8_DIR)/bad/changed.v $(EQUIV8_DIR)/top8_bad || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-top8-bad: PASS, the changed gate was found"; \
	else echo "equivalence-top8-bad: FAIL, exit $$status instead of 1"; exit 1; fi
