# Equivalence of each level's last netlist with the RTL

EQUIV_DIR := $(BUILD)/equivalence
EQUIV_THREADS ?= 2
EQUIV_BUDGET_S ?= 3600

# Last netlist of each level: routed once it exists
SLICE_EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.v) $(BUILD)/c2c_slice/3_place.v)
TOP_EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_top/7_final.v) $(BUILD)/synth/c2c_top.v)

equiv_run = THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/eqcheck/run.sh $(1) $(2) $(EQUIV_DIR)/$(3)

.PHONY: equivalence equivalence-slice equivalence-top equivalence-bad
equivalence: equivalence-slice equivalence-top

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
