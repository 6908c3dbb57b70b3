# Layout targets and scan shift

# Block targets serve the six-slice block, and the same targets with the
# suffix 8 the eight-slice one. Every block path follows TARGETS_BLOCK.
TARGETS_BLOCK := c2c_top
TARGETS_SLICE_COUNT := 6
TARGETS_WORK := $(BUILD)/targets
CHECK_TARGETS := python3 scripts/check_targets.py

TARGETS8 := check-targets8 check-targets-selftest8 scan-shift-top8 scan-shift-top-selftest8
$(TARGETS8): TARGETS_BLOCK := c2c_top8
$(TARGETS8): TARGETS_SLICE_COUNT := 8
$(TARGETS8): TARGETS_WORK := $(BUILD)/targets8

# Outermost east slice and the spine's own scan chain
TARGETS_EAST_END := u_slice5
TARGETS_SPINE_CHAIN := 18
$(TARGETS8): TARGETS_EAST_END := u_slice7
$(TARGETS8): TARGETS_SPINE_CHAIN := 24

# Routed databases once they exist, placed ones until then
TARGETS_SLICE_DEF ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.def) $(BUILD)/c2c_slice/3_place.def)
TARGETS_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/$(TARGETS_BLOCK)/7_final.def) $(BUILD)/$(TARGETS_BLOCK)/5_place.def)
TARGETS_SLICE_LEF ?= $(BUILD)/c2c_slice/c2c_slice.lef
SCAN_SHIFT_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.v) $(BUILD)/c2c_slice/3_place.v)

# The strip's width over height in the requirements
TARGETS_RATIO_GOAL := 11

$(TARGETS_WORK):
	mkdir -p $@

# The block's own cells with its slices, its die and its channels
check_top = $(CHECK_TARGETS) top $(1) --design $(TARGETS_BLOCK) --slices $(TARGETS_SLICE_COUNT) \
  --limits signoff/$(TARGETS_BLOCK).limits.toml --ratio-goal $(TARGETS_RATIO_GOAL) $(2)

# Targets that sign-off does not measure, at both levels
.PHONY: check-targets check-targets8
check-targets check-targets8:
	@status=0; \
	echo "check-targets: c2c_slice and $(TARGETS_BLOCK)"; \
	$(CHECK_TARGETS) slice $(TARGETS_SLICE_DEF) || status=1; \
	$(call check_top,$(TARGETS_TOP_DEF),--slice-def $(TARGETS_SLICE_DEF) --slice-lef $(TARGETS_SLICE_LEF)) || status=1; \
	exit $$status

# Doctored copies, one fault each. They are written in the recipes, so that
# make never rebuilds a flow stage to get their source.
define write_doctored_defs
	@echo "check-targets-selftest: writing doctored copies of $(TARGETS_SLICE_DEF) and $(TARGETS_TOP_DEF)"
	@mkdir -p $(TARGETS_WORK)
	@test -f $(TARGETS_SLICE_DEF) && test -f $(TARGETS_TOP_DEF)
	# Halve every row's place and length, so the core shrinks to a quarter
	@awk '/^ROW / { $$4 = int($$4 / 2); $$5 = int($$5 / 2); $$8 = int($$8 / 2) } { print }' \
	  $(TARGETS_SLICE_DEF) > $(TARGETS_WORK)/narrow_core.def
	# Give every standard cell its SLVT twin
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t)_R /\1_SL /' $(TARGETS_SLICE_DEF) > $(TARGETS_WORK)/all_slvt.def
	# Name every buffer and inverter as a hold buffer
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /^(BUF|INV)x/ { $$2 = "hold" NR } { print }' \
	  $(TARGETS_SLICE_DEF) > $(TARGETS_WORK)/hold_heavy.def
	# Give one cell a master that no LEF holds
	@awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" && $$3 ~ /^INVx/ { $$3 = "INVx99_UNKNOWN"; done = 1 } \
	  { print }' $(TARGETS_SLICE_DEF) > $(TARGETS_WORK)/unknown_master.def
	# Move the outermost west slice 2 um further west
	@awk '$$1 == "-" && $$2 == "u_slice0" { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) -= 2000; break } } \
	  { print }' $(TARGETS_TOP_DEF) > $(TARGETS_WORK)/wide_channel.def
	# Rename the spine's cells, so no gap can be told from a plain channel
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- )u_spine\./\1u_unknown./' $(TARGETS_TOP_DEF) > $(TARGETS_WORK)/no_spine.def
	# Drop the outermost east slice
	@awk '$$1 == "-" && $$2 == "$(TARGETS_EAST_END)" && $$3 == "c2c_slice" { skip = 1 } \
	  !skip { print } skip && /;/ { skip = 0 }' $(TARGETS_TOP_DEF) > $(TARGETS_WORK)/slice_missing.def
	@if cmp -s $(TARGETS_TOP_DEF) $(TARGETS_WORK)/slice_missing.def; then \
	  echo "check-targets-selftest: FAIL, no slice was dropped"; exit 1; fi
	# Limits without a die area goal
	@grep -v '^figure = "die_area_um2"' signoff/$(TARGETS_BLOCK).limits.toml > $(TARGETS_WORK)/no_die_goal.toml
endef

# $(call expect_fail,CASE,PATTERN,ARGUMENTS) counts CASE as passed only when
# the check exits non-zero and prints PATTERN
expect_fail = if $(CHECK_TARGETS) $(3) > $(TARGETS_WORK)/selftest_$(1).log 2>&1; then \
	  echo "check-targets-selftest: $(1): FAIL, the check passed"; failed=$$((failed + 1)); \
	elif line=$$(grep -Em1 '$(2)' $(TARGETS_WORK)/selftest_$(1).log); then \
	  echo "check-targets-selftest: $(1): pass, $$line"; passed=$$((passed + 1)); \
	else \
	  echo "check-targets-selftest: $(1): FAIL, no line matches '$(2)'"; failed=$$((failed + 1)); \
	fi;

# Arguments of a block case: $(call block_case,DEF,SLICE_DEF,EXTRA)
block_case = top $(1) --design $(TARGETS_BLOCK) --slices $(TARGETS_SLICE_COUNT) \
  --limits signoff/$(TARGETS_BLOCK).limits.toml --slice-def $(2) --slice-lef $(TARGETS_SLICE_LEF) $(3)

# Each check must fail on its doctored copy or a tightened limit
.PHONY: check-targets-selftest check-targets-selftest8
check-targets-selftest check-targets-selftest8:
	$(write_doctored_defs)
	@passed=0; failed=0; \
	echo "check-targets-selftest: c2c_slice and $(TARGETS_BLOCK)"; \
	$(call expect_fail,utilization,^figure: utilization_slice .* FAIL,slice $(TARGETS_WORK)/narrow_core.def) \
	$(call expect_fail,utilization_limit,^figure: utilization_slice .* FAIL,slice $(TARGETS_SLICE_DEF) --max-utilization 0.40) \
	$(call expect_fail,slvt_slice,^figure: slvt_share_slice .* FAIL,slice $(TARGETS_WORK)/all_slvt.def) \
	$(call expect_fail,slvt_block,^figure: slvt_share_block .* FAIL,$(call block_case,$(TARGETS_TOP_DEF),$(TARGETS_WORK)/all_slvt.def)) \
	$(call expect_fail,hold,^figure: hold_buffer_area_slice .* FAIL,slice $(TARGETS_WORK)/hold_heavy.def) \
	$(call expect_fail,hold_block,^figure: hold_buffer_area_block .* FAIL,$(call block_case,$(TARGETS_TOP_DEF),$(TARGETS_WORK)/hold_heavy.def)) \
	$(call expect_fail,channel,^figure: channel_top_u_slice0_u_slice1 .* FAIL,$(call block_case,$(TARGETS_WORK)/wide_channel.def,$(TARGETS_SLICE_DEF))) \
	$(call expect_fail,spine,^figure: channel_top unmeasured,$(call block_case,$(TARGETS_WORK)/no_spine.def,$(TARGETS_SLICE_DEF))) \
	$(call expect_fail,block_without_slice,^figure: slvt_share_block unmeasured,top $(TARGETS_TOP_DEF) --design $(TARGETS_BLOCK) \
	  --slices $(TARGETS_SLICE_COUNT) --slice-lef $(TARGETS_SLICE_LEF)) \
	$(call expect_fail,slice_missing,^figure: slices_top .* FAIL,$(call block_case,$(TARGETS_WORK)/slice_missing.def,$(TARGETS_SLICE_DEF))) \
	$(call expect_fail,die_area,^figure: die_area_top .* FAIL,$(call block_case,$(TARGETS_TOP_DEF),$(TARGETS_SLICE_DEF),--max-die-area 100000)) \
	$(call expect_fail,die_goal_missing,0 die_area_um2 goals,$(call block_case,$(TARGETS_TOP_DEF),$(TARGETS_SLICE_DEF)) \
	  --limits $(TARGETS_WORK)/no_die_goal.toml) \
	$(call expect_fail,unknown_master,^figure: cells_slice unmeasured,slice $(TARGETS_WORK)/unknown_master.def) \
	$(call expect_fail,missing_def,is missing,slice $(TARGETS_WORK)/no_such.def) \
	echo "check-targets-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of the stitched slice
.PHONY: scan-shift
scan-shift: | $(TARGETS_WORK)
	python3 scripts/scan_shift/run.py --netlist $(SCAN_SHIFT_NETLIST) --out $(TARGETS_WORK)/scan_shift \
	  --simulator "$(SCAN_SHIFT_SIM)"

# The run must fail on a flop that leaves scan mode and on a broken chain
.PHONY: scan-shift-selftest
scan-shift-selftest: | $(TARGETS_WORK)
	@echo "scan-shift-selftest: writing miswired copies of $(SCAN_SHIFT_NETLIST)"
	@test -f $(SCAN_SHIFT_NETLIST)
	# Take one scan flop out of scan mode, on the pattern of chain 0
	@awk '/^ *SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(scan_in[0])"); done = 1 } \
	  /;/ { flop = 0 } { print }' $(SCAN_SHIFT_NETLIST) > $(TARGETS_WORK)/scan_enable_fault.v
	# Feed one scan flop from scan_en instead of its chain
	@awk '/^ *SDFH/ { flop = 1 } flop && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); done = 1 } \
	  /;/ { flop = 0 } { print }' $(SCAN_SHIFT_NETLIST) > $(TARGETS_WORK)/scan_break.v
	@passed=0; failed=0; \
	for fault in scan_enable_fault:'chain [0-9]+ FAIL' scan_break:'FAIL: chain [0-9]+'; do \
	  name=$${fault%%:*}; pattern=$${fault#*:}; \
	  if python3 scripts/scan_shift/run.py --netlist $(TARGETS_WORK)/$$name.v --out $(TARGETS_WORK)/$$name \
	      --simulator "$(SCAN_SHIFT_SIM)" > $(TARGETS_WORK)/$$name.log 2>&1; then \
	    echo "scan-shift-selftest: $$name: FAIL, the run passed"; failed=$$((failed + 1)); \
	  elif line=$$(grep -Em1 "$$pattern" $(TARGETS_WORK)/$$name.log); then \
	    echo "scan-shift-selftest: $$name: pass, $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "scan-shift-selftest: $$name: FAIL, no line matches '$$pattern'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-shift-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of a routed block, its slices included
SCAN_SHIFT_TOP_NETLIST ?= $(BUILD)/$(TARGETS_BLOCK)/7_final.v
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/c2c_slice/6_final.v
scan_shift_top = python3 scripts/scan_shift/run.py --netlist $(1) --module $(TARGETS_BLOCK) \
  --part $(2) --part-count $(TARGETS_SLICE_COUNT) --out $(3) --simulator "$(SCAN_SHIFT_SIM)"

.PHONY: scan-shift-top scan-shift-top8
scan-shift-top scan-shift-top8:
	@mkdir -p $(TARGETS_WORK)
	$(call scan_shift_top,$(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_SLICE_NETLIST),$(TARGETS_WORK)/scan_shift_top)

# The block run must fail on a spine flop that leaves scan mode, a broken
# spine chain, a slice whose scan outputs are crossed at the top, and a
# slice with a flop out of scan mode
SCAN_SHIFT_BLOCK_FAULTS := spine_enable_fault:top:'chain [0-9]+ FAIL' spine_break:top:'FAIL: chain [0-9]+' \
  crossed_outputs:top:'FAIL: chain [0-9]+:.*ends on scan_out' slice_enable_fault:slice:'chain [0-9]+ FAIL'

.PHONY: scan-shift-top-selftest scan-shift-top-selftest8
scan-shift-top-selftest scan-shift-top-selftest8:
	@mkdir -p $(TARGETS_WORK)
	@echo "scan-shift-top-selftest: writing miswired copies of $(SCAN_SHIFT_TOP_NETLIST) and $(SCAN_SHIFT_SLICE_NETLIST)"
	@test -f $(SCAN_SHIFT_TOP_NETLIST) && test -f $(SCAN_SHIFT_SLICE_NETLIST)
	# Take the first spine scan flop out of scan mode, on the spine chain's pattern
	@awk '/^ *SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(scan_in[$(TARGETS_SPINE_CHAIN)])"); done = 1 } \
	  /;/ { flop = 0 } { print }' \
	  $(SCAN_SHIFT_TOP_NETLIST) > $(TARGETS_WORK)/spine_enable_fault.v
	# Feed the first spine scan flop from scan_en instead of its chain
	@awk '/^ *SDFH/ { flop = 1 } flop && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); done = 1 } \
	  /;/ { flop = 0 } { print }' $(SCAN_SHIFT_TOP_NETLIST) > $(TARGETS_WORK)/spine_break.v
	# Cross the first and last scan outputs of u_slice1
	@sed '/^ *c2c_slice u_slice1 /,/;$$/{/\.scan_out({/{:join;/})/!{N;b join};s/\.scan_out({\([^,]*\),\([^,]*\),\([^}]*\)})/.scan_out({\3,\2,\1})/}}' \
	  $(SCAN_SHIFT_TOP_NETLIST) > $(TARGETS_WORK)/crossed_outputs.v
	# Take one slice scan flop out of scan mode, on the pattern of its chain 0
	@awk '/^ *SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(scan_in[0])"); done = 1 } \
	  /;/ { flop = 0 } { print }' $(SCAN_SHIFT_SLICE_NETLIST) > $(TARGETS_WORK)/slice_enable_fault.v
	@status=0; for copy in spine_enable_fault spine_break crossed_outputs; do \
	  if cmp -s $(SCAN_SHIFT_TOP_NETLIST) $(TARGETS_WORK)/$$copy.v; then \
	    echo "scan-shift-top-selftest: FAIL, the edit left $$copy.v unchanged"; status=1; fi; done; \
	if cmp -s $(SCAN_SHIFT_SLICE_NETLIST) $(TARGETS_WORK)/slice_enable_fault.v; then \
	  echo "scan-shift-top-selftest: FAIL, the edit left slice_enable_fault.v unchanged"; status=1; fi; \
	exit $$status
	@passed=0; failed=0; \
	for fault in $(SCAN_SHIFT_BLOCK_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; level=$${rest%%:*}; pattern=$${rest#*:}; \
	  top=$(SCAN_SHIFT_TOP_NETLIST); slice=$(SCAN_SHIFT_SLICE_NETLIST); \
	  if [ $$level = top ]; then top=$(TARGETS_WORK)/$$name.v; else slice=$(TARGETS_WORK)/$$name.v; fi; \
	  echo "scan-shift-top-selftest: $$name"; \
	  if $(call scan_shift_top,$$top,$$slice,$(TARGETS_WORK)/$$name) > $(TARGETS_WORK)/$$name.log 2>&1; then \
	    echo "scan-shift-top-selftest: $$name: FAIL, the run passed"; failed=$$((failed + 1)); \
	  elif line=$$(grep -Em1 "$$pattern" $(TARGETS_WORK)/$$name.log); then \
	    echo "scan-shift-top-selftest: $$name: pass, $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "scan-shift-top-selftest: $$name: FAIL, no line matches '$$pattern'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-shift-top-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
