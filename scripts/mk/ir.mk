# Static drop of both levels

IR_DIR := $(BUILD)/ir
IR_MACRO_MW := 1.5
IR_SLICE_LIMIT_PCT := 0.5
IR_TOP_LIMIT_PCT := 2.5
IR_SLICE_DEF ?= $(SLICE_DIR)/6_final.def
IR_SLICE_LEF ?= $(SLICE_DIR)/c2c_slice.lef
IR_TOP_DEF ?= $(BUILD)/c2c_top/7_final.def
IR_TOP_SOURCES ?= $(BUILD)/c2c_top/power_sources.toml

# The slice's instance powers come from its sign-off power run, copied next
# to the layout so that a new run folder does not change an old result
IR_SLICE_POWER_RUN ?= $(BUILD)/signoff/c2c_slice/power/instances.tsv
IR_SLICE_POWER := $(SLICE_DIR)/power_instances.tsv

$(IR_SLICE_POWER): $(wildcard $(IR_SLICE_POWER_RUN))
	@test -f $(IR_SLICE_POWER_RUN) || { echo "ir: FAIL: no sign-off power table $(IR_SLICE_POWER_RUN)"; exit 1; }
	cp $(IR_SLICE_POWER_RUN) $@

# One drop run: $(call ir_run,LEVEL,DEF,LIMIT,NAME)
ir_run = mkdir -p $(IR_DIR)/$(4); \
  IR_LEVEL=$(1) IR_DEF=$(2) IR_LIMIT_PCT=$(3) IR_REPORT=$(IR_DIR)/$(4) IR_MACRO_MW=$(IR_MACRO_MW) \
  IR_SLICE_POWER=$(IR_SLICE_POWER) IR_SLICE_LEF=$(IR_SLICE_LEF) IR_SOURCES=$(IR_TOP_SOURCES) \
  IR_SDC=constraints/c2c_top_func.sdc KIT_CORNER=TT \
  $(call pnr_stage,scripts/ir_drop.tcl,$(IR_DIR)/$(4).log); run_status=$$?; \
  grep -E '^ir:' $(IR_DIR)/$(4).log || echo "ir: FAIL: no result in $(IR_DIR)/$(4).log"; \
  test $$run_status -eq 0 && grep -q '^ir: pass VDD' $(IR_DIR)/$(4).log && grep -q '^ir: pass VSS' $(IR_DIR)/$(4).log

.PHONY: ir-slice ir-top ir-selftest
ir-slice: $(IR_SLICE_POWER)
	@$(call ir_run,slice,$(IR_SLICE_DEF),$(IR_SLICE_LIMIT_PCT),slice)

ir-top: $(IR_SLICE_POWER)
	@$(call ir_run,top,$(IR_TOP_DEF),$(IR_TOP_LIMIT_PCT),top)

# Weakened grids, one a level, on which the check must fail on its drop: the
# slice with the pins of every second M5 strap removed, so that its parent
# feeds only half the straps, and the top with its M8 and M9 straps at the
# minimum width. Removing whole straps cuts off the row pieces between the
# register files, which only one strap reaches.
IR_SELFTEST := $(IR_DIR)/selftest
ir_expect_drop_failure = echo "ir-selftest: $(1)"; \
  if $(call ir_run,$(2),$(3),$(4),selftest/$(5)); then \
    echo "ir-selftest: FAIL: the check passed on $(1)"; status=1; \
  elif ! grep -qE '^ir: FAIL (VDD|VSS): worst drop' $(IR_SELFTEST)/$(5).log; then \
    echo "ir-selftest: FAIL: the check failed, but not on the drop, see $(IR_SELFTEST)/$(5).log"; status=1; \
  else echo "ir-selftest: pass: the check failed on $(1) as it must"; fi
ir_expect_changed = if cmp -s $(1) $(2); then echo "ir-selftest: FAIL: the edit left $(2) as $(1)"; status=1; fi

ir-selftest: $(IR_SLICE_POWER)
	@mkdir -p $(IR_SELFTEST); status=0; \
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } /^ *- / { count = 0; supply = /USE (POWER|GROUND)/ } \
	  pins && supply && /\+ LAYER M5 / { if (count++ % 2) next } { print }' \
	  $(IR_SLICE_DEF) > $(IR_SELFTEST)/slice_half_pins.def; \
	$(call ir_expect_changed,$(IR_SLICE_DEF),$(IR_SELFTEST)/slice_half_pins.def); \
	$(call ir_expect_drop_failure,the slice fed at every second M5 strap,slice,$(IR_SELFTEST)/slice_half_pins.def,$(IR_SLICE_LIMIT_PCT),slice_half_pins); \
	sed -E 's/ (M8|M9) [0-9]+ \+ SHAPE STRIPE / \1 40 + SHAPE STRIPE /' $(IR_TOP_DEF) > $(IR_SELFTEST)/top_thin_straps.def; \
	$(call ir_expect_changed,$(IR_TOP_DEF),$(IR_SELFTEST)/top_thin_straps.def); \
	$(call ir_expect_drop_failure,the top with M8 and M9 straps 40 nm wide,top,$(IR_SELFTEST)/top_thin_straps.def,$(IR_TOP_LIMIT_PCT),top_thin_straps); \
	exit $$status
