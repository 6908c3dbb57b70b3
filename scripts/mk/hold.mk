# Hold cells of each routed top by endpoint group

# The database and netlist are named in the recipe, so that make never
# reruns a flow stage for them. HOLD_DB picks another routed database.
HOLD_BLOCK := c2c_top
HOLD_TOP_DIR = $(TOP_DIR)
hold-groups8: HOLD_BLOCK := c2c_top8
hold-groups8: HOLD_TOP_DIR = $(TOP8_DIR)
HOLD_DB ?= $(HOLD_TOP_DIR)/6_route.odb
HOLD_OUT = $(HOLD_TOP_DIR)/hold_groups

.PHONY: hold-groups hold-groups8
hold-groups hold-groups8:
	mkdir -p $(HOLD_OUT)
	TOP_BUILD=$(HOLD_TOP_DIR) TOP_DESIGN=$(HOLD_BLOCK) TOP_SLICE_LIB=$(TOP_SLICE_LIB) HOLD_DB=$(HOLD_DB) \
	  HOLD_SLACKS=$(HOLD_OUT)/slacks.txt $(call pnr_stage,scripts/hold_slack.tcl,$(HOLD_OUT)/slacks.log) \
	  || { tail -5 $(HOLD_OUT)/slacks.log; exit 1; }
	grep -E '^hold slack:' $(HOLD_OUT)/slacks.log
	python3 scripts/hold_groups.py $(HOLD_OUT)/slacks.v --slice-lef $(TOP_SLICE_LEF) --slacks $(HOLD_OUT)/slacks.txt \
	  | tee $(HOLD_OUT)/groups.txt
