# Static drop of both levels

# The top targets serve the six-slice block, and the same targets with the
# suffix 8 the eight-slice one. Every block path follows IR_BLOCK.
IR_BLOCK := c2c_top
IR_SLICE_COUNT := 6
IR_DIR := $(BUILD)/ir

IR8_TARGETS := ir-top8 ir-selftest8
$(IR8_TARGETS): IR_BLOCK := c2c_top8
$(IR8_TARGETS): IR_SLICE_COUNT := 8
$(IR8_TARGETS): IR_DIR := $(BUILD)/ir8

IR_MACRO_MW := 1.5
IR_SLICE_LIMIT_PCT := 0.5
IR_TOP_LIMIT_PCT := 2.5
IR_FLAT_LIMIT_PCT := 3
IR_SLICE_DEF ?= $(SLICE_DIR)/6_final.def
IR_SLICE_LEF ?= $(SLICE_DIR)/c2c_slice.lef
IR_TOP_DEF ?= $(BUILD)/$(IR_BLOCK)/7_final.def
IR_TOP_SOURCES ?= $(BUILD)/$(IR_BLOCK)/power_sources.toml
IR_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS := $(addprefix $(IR_KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef \
  fakeregfile_64x64.lef) $(IR_SLICE_LEF)

# The slice's instance powers come from its sign-off power run, copied next
# to the layout so that a new run folder does not change an old result
IR_SLICE_POWER_RUN ?= $(BUILD)/signoff/c2c_slice/power/instances.tsv
IR_SLICE_POWER := $(SLICE_DIR)/power_instances.tsv

$(IR_SLICE_POWER): $(wildcard $(IR_SLICE_POWER_RUN))
	@test -f $(IR_SLICE_POWER_RUN) || { echo "ir: FAIL: no sign-off power table $(IR_SLICE_POWER_RUN)"; exit 1; }
	cp $(IR_SLICE_POWER_RUN) $@

# One drop run: $(call ir_run,LEVEL,DEF,LIMIT,NAME[,TOP_POWER[,PREFIX]])
ir_run = mkdir -p $(IR_DIR)/$(4); rm -f $(IR_DIR)/$(4)/instances.tsv; \
  IR_LEVEL=$(1) IR_DEF=$(2) IR_LIMIT_PCT=$(3) IR_REPORT=$(IR_DIR)/$(4) IR_MACRO_MW=$(IR_MACRO_MW) \
  IR_SLICE_POWER=$(IR_SLICE_POWER) IR_SLICE_LEF=$(IR_SLICE_LEF) IR_SOURCES=$(IR_TOP_SOURCES) \
  IR_TOP_POWER=$(5) IR_SDC=constraints/$(IR_BLOCK)_func.sdc IR_SLICE_COUNT=$(IR_SLICE_COUNT) KIT_CORNER=TT \
  $(6) $(call pnr_stage,scripts/ir_drop.tcl,$(IR_DIR)/$(4).log); run_status=$$?; \
  grep -E '^ir:' $(IR_DIR)/$(4).log || echo "ir: FAIL: no result in $(IR_DIR)/$(4).log"; \
  test $$run_status -eq 0 || grep -q '^ir: FAIL' $(IR_DIR)/$(4).log || \
    echo "ir: FAIL: the run stopped with status $$run_status, see $(IR_DIR)/$(4).log"; \
  test $$run_status -eq 0 && grep -q '^ir: pass VDD' $(IR_DIR)/$(4).log && grep -q '^ir: pass VSS' $(IR_DIR)/$(4).log

# Flat view of the top with its slices' cells and supply wiring: $(call ir_flat_def,TOP_DEF,OUT)
ir_flat_def = python3 scripts/flat_def.py $(1) $(IR_SLICE_DEF) $(2) $(addprefix --lef ,$(IR_LEFS)) \
  --instances $(IR_SLICE_COUNT) > $(2:.def=.log) 2>&1; \
  flat_status=$$?; grep -E '^flat:' $(2:.def=.log) || echo "flat: FAIL: no result in $(2:.def=.log)"; test $$flat_status -eq 0

# A flat run under /usr/bin/time: $(call ir_flat_run,FLAT_DEF,NAME,TOP_POWER)
ir_flat_run = $(call ir_run,flat,$(1),$(IR_FLAT_LIMIT_PCT),$(2),$(3),/usr/bin/time -v -o $(IR_DIR)/$(2).time); \
  flat_status=$$?; \
  awk -F': ' '/Elapsed \(wall clock\)/ { wall = $$2 } /Maximum resident set size/ { peak = $$2 / 1048576 } \
    END { if (wall == "") { print "ir: FAIL: no time record"; exit 1 } \
    printf "ir: flat run %s wall clock, peak memory %.2f GB\n", wall, peak }' $(IR_DIR)/$(2).time \
    && test $$flat_status -eq 0

.PHONY: ir-slice ir-top ir-top8 ir-selftest ir-selftest8
ir-slice: $(IR_SLICE_POWER)
	@$(call ir_run,slice,$(IR_SLICE_DEF),$(IR_SLICE_LIMIT_PCT),slice)

# The top with the slices as blocks, which also writes the top cells'
# powers for the flat run, then both levels flat
ir-top ir-top8: $(IR_SLICE_POWER)
	@mkdir -p $(IR_DIR)/flat; status=0; \
	echo "ir-top: $(IR_BLOCK) top level, $(IR_SLICE_COUNT) slices as blocks"; \
	$(call ir_run,top,$(IR_TOP_DEF),$(IR_TOP_LIMIT_PCT),top) || status=1; \
	echo "ir-top: $(IR_BLOCK) both levels flat"; \
	{ $(call ir_flat_def,$(IR_TOP_DEF),$(IR_DIR)/flat/$(IR_BLOCK)_flat.def) && \
	  $(call ir_flat_run,$(IR_DIR)/flat/$(IR_BLOCK)_flat.def,flat,$(IR_DIR)/top/instances.tsv); } || status=1; \
	exit $$status

# Weakened grids on which the check must fail on its drop: the slice with
# the pins of every second M5 strap removed, so that its parent feeds only
# half the straps, and the top with its M8 and M9 straps at the minimum
# width, as blocks and flat. Removing whole straps cuts off the row pieces
# between the register files, which only one strap reaches. A flat run
# must also fail on a slice cell missing from the power table, and on a
# mirrored slice placed as drawn, whose straps then miss the top's vias.
IR_SELFTEST = $(IR_DIR)/selftest
ir_expect_failure = echo "ir-selftest: $(1)"; \
  if $(2); then \
    echo "ir-selftest: FAIL: the check passed on $(1)"; status=1; \
  elif ! grep -qE '$(4)' $(IR_SELFTEST)/$(3).log; then \
    echo "ir-selftest: FAIL: the check failed, but not as it must, see $(IR_SELFTEST)/$(3).log"; status=1; \
  else echo "ir-selftest: pass: the check failed on $(1) as it must"; fi
ir_expect_drop_failure = $(call ir_expect_failure,$(1),$(2),$(3),^ir: FAIL (VDD|VSS): worst drop)
ir_expect_changed = if cmp -s $(1) $(2); then echo "ir-selftest: FAIL: the edit left $(2) as $(1)"; status=1; fi

# The slice case belongs to the six-slice block's run, since both blocks
# place the same slice
IR_SELFTEST_SLICE := 1
ir-selftest8: IR_SELFTEST_SLICE := 0

ir-selftest ir-selftest8: $(IR_SLICE_POWER)
	@mkdir -p $(IR_SELFTEST); status=0; \
	echo "ir-selftest: $(IR_BLOCK), $(IR_SLICE_COUNT) slices"; \
	if [ $(IR_SELFTEST_SLICE) = 1 ]; then \
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } /^ *- / { count = 0; supply = /USE (POWER|GROUND)/ } \
	  pins && supply && /\+ LAYER M5 / { if (count++ % 2) next } { print }' \
	  $(IR_SLICE_DEF) > $(IR_SELFTEST)/slice_half_pins.def; \
	$(call ir_expect_changed,$(IR_SLICE_DEF),$(IR_SELFTEST)/slice_half_pins.def); \
	$(call ir_expect_drop_failure,the slice fed at every second M5 strap,$(call \
	  ir_run,slice,$(IR_SELFTEST)/slice_half_pins.def,$(IR_SLICE_LIMIT_PCT),selftest/slice_half_pins),slice_half_pins); \
	fi; \
	$(call ir_expect_failure,the top held to one slice more,$(call \
	  ir_run,top,$(IR_TOP_DEF),$(IR_TOP_LIMIT_PCT),selftest/slice_count,,IR_SLICE_COUNT=$$(($(IR_SLICE_COUNT) + 1))),slice_count,^ir: FAIL: $(IR_SLICE_COUNT) slices in .* expected); \
	sed -E 's/ (M8|M9) [0-9]+ \+ SHAPE STRIPE / \1 40 + SHAPE STRIPE /' $(IR_TOP_DEF) > $(IR_SELFTEST)/top_thin_straps.def; \
	$(call ir_expect_changed,$(IR_TOP_DEF),$(IR_SELFTEST)/top_thin_straps.def); \
	$(call ir_expect_drop_failure,the top with M8 and M9 straps 40 nm wide,$(call \
	  ir_run,top,$(IR_SELFTEST)/top_thin_straps.def,$(IR_TOP_LIMIT_PCT),selftest/top_thin_straps),top_thin_straps); \
	$(call ir_flat_def,$(IR_SELFTEST)/top_thin_straps.def,$(IR_SELFTEST)/flat_thin_straps.def) || status=1; \
	$(call ir_expect_drop_failure,both levels flat with the top's M8 and M9 straps 40 nm wide,$(call \
	  ir_flat_run,$(IR_SELFTEST)/flat_thin_straps.def,selftest/flat_thin_straps,$(IR_SELFTEST)/top_thin_straps/instances.tsv),flat_thin_straps); \
	awk -F'\t' 'NR > 1 && !done && $$2 !~ /^(FILLER|DECAP|TAPCELL|fakeregfile)/ { done = 1; next } { print }' \
	  $(IR_SLICE_POWER) > $(IR_SELFTEST)/slice_power_short.tsv; \
	$(call ir_expect_changed,$(IR_SLICE_POWER),$(IR_SELFTEST)/slice_power_short.tsv); \
	$(call ir_expect_failure,both levels flat with a slice cell missing from the power table,$(call \
	  ir_run,flat,$(IR_SELFTEST)/flat_thin_straps.def,$(IR_FLAT_LIMIT_PCT),selftest/flat_short_table,$(IR_SELFTEST)/top_thin_straps/instances.tsv,IR_SLICE_POWER=$(IR_SELFTEST)/slice_power_short.tsv),flat_short_table,^ir: FAIL: no power for u_slice[0-9]/); \
	sed -E 's/^( *- u_slice0 c2c_slice .*\)) FN ;/\1 N ;/' $(IR_TOP_DEF) > $(IR_SELFTEST)/top_unmirrored.def; \
	$(call ir_expect_changed,$(IR_TOP_DEF),$(IR_SELFTEST)/top_unmirrored.def); \
	$(call ir_flat_def,$(IR_SELFTEST)/top_unmirrored.def,$(IR_SELFTEST)/flat_unmirrored.def) || status=1; \
	$(call ir_expect_failure,both levels flat with u_slice0 not mirrored,$(call \
	  ir_run,flat,$(IR_SELFTEST)/flat_unmirrored.def,$(IR_FLAT_LIMIT_PCT),selftest/flat_unmirrored,$(IR_SELFTEST)/top_thin_straps/instances.tsv),flat_unmirrored,^ir: FAIL: (analysis of VDD stopped|VDD has unconnected parts)); \
	exit $$status
