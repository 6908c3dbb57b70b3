# Layout targets and scan shift

TARGETS_WORK := $(BUILD)/targets
CHECK_TARGETS := python3 scripts/check_targets.py

# Routed databases once they exist, placed ones until then
TARGETS_SLICE_DEF ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.def) $(BUILD)/c2c_slice/3_place.def)
TARGETS_TOP_DEF ?= $(firstword $(wildcard $(BUILD)/c2c_top/7_final.def) $(BUILD)/c2c_top/5_place.def)
TARGETS_SLICE_LEF ?= $(BUILD)/c2c_slice/c2c_slice.lef
SCAN_SHIFT_NETLIST ?= $(firstword $(wildcard $(BUILD)/c2c_slice/6_final.v) $(BUILD)/c2c_slice/3_place.v)

$(TARGETS_WORK):
	mkdir -p $@

# Targets that sign-off does not measure, at both levels
.PHONY: check-targets
check-targets:
	@status=0; \
	$(CHECK_TARGETS) slice $(TARGETS_SLICE_DEF) || status=1; \
	$(CHECK_TARGETS) top $(TARGETS_TOP_DEF) --slice-def $(TARGETS_SLICE_DEF) \
	  --slice-lef $(TARGETS_SLICE_LEF) || status=1; \
	exit $$status

# Doctored copies, one fault each. They are written in the recipes, so that
# make never rebuilds a flow stage to get their source.
define write_doctored_defs
	@echo "check-targets-selftest: writing doctored copies of $(TARGETS_SLICE_DEF) and $(TARGETS_TOP_DEF)"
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

# Each check must fail on its doctored copy or a tightened limit
.PHONY: check-targets-selftest
check-targets-selftest: | $(TARGETS_WORK)
	$(write_doctored_defs)
	@passed=0; failed=0; \
	$(call expect_fail,utilization,^figure: utilization_slice .* FAIL,slice $(TARGETS_WORK)/narrow_core.def) \
	$(call expect_fail,utilization_limit,^figure: utilization_slice .* FAIL,slice $(TARGETS_SLICE_DEF) --max-utilization 0.40) \
	$(call expect_fail,slvt_slice,^figure: slvt_share_slice .* FAIL,slice $(TARGETS_WORK)/all_slvt.def) \
	$(call expect_fail,slvt_block,^figure: slvt_share_block .* FAIL,top $(TARGETS_TOP_DEF) --slice-def $(TARGETS_WORK)/all_slvt.def --slice-lef $(TARGETS_SLICE_LEF)) \
	$(call expect_fail,hold,^figure: hold_buffer_area_slice .* FAIL,slice $(TARGETS_WORK)/hold_heavy.def) \
	$(call expect_fail,hold_block,^figure: hold_buffer_area_block .* FAIL,top $(TARGETS_TOP_DEF) --slice-def $(TARGETS_WORK)/hold_heavy.def --slice-lef $(TARGETS_SLICE_LEF)) \
	$(call expect_fail,channel,^figure: channel_top_u_slice0_u_slice1 .* FAIL,top $(TARGETS_WORK)/wide_channel.def --slice-def $(TARGETS_SLICE_DEF) --slice-lef $(TARGETS_SLICE_LEF)) \
	$(call expect_fail,spine,^figure: channel_top unmeasured,top $(TARGETS_WORK)/no_spine.def --slice-def $(TARGETS_SLICE_DEF) --slice-lef $(TARGETS_SLICE_LEF)) \
	$(call expect_fail,block_without_slice,^figure: slvt_share_block unmeasured,top $(TARGETS_TOP_DEF) --slice-lef $(TARGETS_SLICE_LEF)) \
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
