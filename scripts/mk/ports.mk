# Top ports and scan order

PORTS_WORK ?= $(BUILD)/ports
PORTS_TOP_DEF ?= $(BUILD)/c2c_top/7_final.def
PORTS_SLICE_LEF ?= $(BUILD)/c2c_slice/c2c_slice.lef
PORTS_SLICES ?= 6
FLOORPLAN_SELFTEST_DEF ?= $(BUILD)/c2c_slice/3_place.def
CHECK_PORTS = python3 scripts/check_ports.py --slices $(PORTS_SLICES)

$(PORTS_WORK):
	mkdir -p $@

# Stream and PHY ports of the routed top over their slice pins, the rest at
# the spine. The inputs are named in the recipe, so that make never rebuilds
# a flow stage for them.
.PHONY: check-ports
check-ports:
	$(CHECK_PORTS) $(PORTS_TOP_DEF) $(PORTS_SLICE_LEF)

# The eight-slice block, with the same checks and self-test
PORTS8 := PORTS_TOP_DEF=$(BUILD)/c2c_top8/7_final.def PORTS_SLICES=8 PORTS_WORK=$(BUILD)/ports8

.PHONY: check-ports8 check-ports8-selftest
check-ports8:
	@$(MAKE) --no-print-directory check-ports $(PORTS8)

check-ports8-selftest:
	@$(MAKE) --no-print-directory check-ports-selftest $(PORTS8)

# $(call ports_expect_fail,CASE,PATTERN,ARGUMENTS) counts CASE as passed only
# when the check exits non-zero and prints PATTERN
ports_expect_fail = if $(CHECK_PORTS) $(3) > $(PORTS_WORK)/selftest_$(1).log 2>&1; then \
	  echo "check-ports-selftest: $(1): FAIL, the check passed"; failed=$$((failed + 1)); \
	elif line=$$(grep -Em1 '$(2)' $(PORTS_WORK)/selftest_$(1).log); then \
	  echo "check-ports-selftest: $(1): pass, $$line"; passed=$$((passed + 1)); \
	else \
	  echo "check-ports-selftest: $(1): FAIL, no line matches '$(2)'"; failed=$$((failed + 1)); \
	fi;

# The check must fail on each doctored copy, on a tightened limit and on
# one slice more than placed
PORTS_MORE_SLICES = $(shell echo $$(( $(PORTS_SLICES) + 1 )))
.PHONY: check-ports-selftest
check-ports-selftest: | $(PORTS_WORK)
	@echo "check-ports-selftest: writing doctored copies of $(PORTS_TOP_DEF)"
	@test -f $(PORTS_TOP_DEF) && test -f $(PORTS_SLICE_LEF)
	# Move one stream port 20 um east
	@awk '$$1 == "-" && $$2 == "tx3_data[10]" && $$4 == "NET" { port = 1 } \
	  port && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += 20000; port = 0 } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/moved_port.def
	# Place the outermost west slice as drawn instead of mirrored
	@awk '$$1 == "-" && $$2 == "u_slice0" && $$NF == ";" { $$(NF - 1) = "N" } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/unmirrored_slice.def
	# Turn one east slice by 90 degrees
	@awk '$$1 == "-" && $$2 == "u_slice5" && $$NF == ";" { $$(NF - 1) = "E" } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/turned_slice.def
	# Cut one port's path off its slice pin
	@sed 's/ ( u_slice3 tx_data\[10\] )//' $(PORTS_TOP_DEF) > $(PORTS_WORK)/lost_pin.def
	# Let one port's path reach a second slice pin
	@sed 's/( u_slice3 tx_data\[10\] )/& ( u_slice4 tx_data[10] )/' $(PORTS_TOP_DEF) > $(PORTS_WORK)/second_pin.def
	# Lead one port's path to the next slice's pin instead
	@sed 's/( u_slice3 tx_data\[10\] )/( u_slice4 tx_data[10] )/' $(PORTS_TOP_DEF) > $(PORTS_WORK)/wrong_slice.def
	# Swap the places of two west slices
	@awk 'NR == FNR { if ($$1 == "-" && $$3 == "c2c_slice") x[$$2] = $$7; next } \
	  $$1 == "-" && $$3 == "c2c_slice" && $$2 == "u_slice1" { $$7 = x["u_slice2"] } \
	  $$1 == "-" && $$3 == "c2c_slice" && $$2 == "u_slice2" { $$7 = x["u_slice1"] } { print }' \
	  $(PORTS_TOP_DEF) $(PORTS_TOP_DEF) > $(PORTS_WORK)/swapped_slices.def
	# Move one scan input 30 um west, off the spine
	@awk '$$1 == "-" && $$2 == "scan_in[0]" && $$4 == "NET" { port = 1 } \
	  port && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 -= 30000; port = 0 } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/moved_scan.def
	# Misspell one keyword of a port
	@awk '$$1 == "-" && $$2 == "tx3_data[10]" && $$4 == "NET" { port = 1 } \
	  port && $$2 == "LAYER" { $$2 = "LAYR"; port = 0 } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/misspelt.def
	@for name in moved_port unmirrored_slice turned_slice lost_pin second_pin wrong_slice swapped_slices moved_scan \
	  misspelt; do \
	  if cmp -s $(PORTS_TOP_DEF) $(PORTS_WORK)/$$name.def; then \
	    echo "check-ports-selftest: $$name.def is unchanged, so the fault was not written"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	$(call ports_expect_fail,moved_port,^check_ports: FAIL: port tx3_data\[10\] at x .* um from u_slice3/tx_data\[10\],$(PORTS_WORK)/moved_port.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,unmirrored_slice,^check_ports: FAIL: port (tx|rx|phy)0_\S+ at x .* um from u_slice0/,$(PORTS_WORK)/unmirrored_slice.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,turned_slice,^check_ports: FAIL: u_slice5 has orientation E,$(PORTS_WORK)/turned_slice.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,lost_pin,^check_ports: FAIL: port tx3_data\[10\] reaches no slice pin,$(PORTS_WORK)/lost_pin.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,second_pin,^check_ports: FAIL: port tx3_data\[10\] reaches 2 slice pins,$(PORTS_WORK)/second_pin.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,wrong_slice,^check_ports: FAIL: port tx3_data\[10\] of slice 3 reaches u_slice4/tx_data\[10\],$(PORTS_WORK)/wrong_slice.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,swapped_slices,^check_ports: FAIL: slices west to east in the order 0 2 1,$(PORTS_WORK)/swapped_slices.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,moved_scan,^check_ports: FAIL: port scan_in\[0\] at x .* um is outside the spine,$(PORTS_WORK)/moved_scan.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,slice_count,^check_ports: FAIL: $(PORTS_SLICES) slices placed.* $(PORTS_MORE_SLICES) expected,$(PORTS_TOP_DEF) $(PORTS_SLICE_LEF) --slices $(PORTS_MORE_SLICES)) \
	$(call ports_expect_fail,misspelt,^check_ports: FAIL: .*cannot parse .+ in pin tx3_data\[10\],$(PORTS_WORK)/misspelt.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,tight_limit,^check_ports: FAIL: north[0-9]: [0-9]+ ports over .* [1-9][0-9]* faulty,$(PORTS_TOP_DEF) $(PORTS_SLICE_LEF) --limit 0.1) \
	$(call ports_expect_fail,missing_def,is missing,$(PORTS_WORK)/no_such.def $(PORTS_SLICE_LEF)) \
	echo "check-ports-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan check must fail its falling-edge order rule on a slice where
# one falling-edge flop turns rising-edge ahead of another falling-edge one
.PHONY: check-floorplan-selftest
check-floorplan-selftest: | $(PORTS_WORK)
	@echo "check-floorplan-selftest: writing a reordered copy of $(FLOORPLAN_SELFTEST_DEF)"
	@test -f $(FLOORPLAN_SELFTEST_DEF)
	# Pick an SDFL flop whose output feeds the scan input of another SDFL flop.
	# The last falling-edge flop of a chain would not break the order when swapped.
	@flop=$$(awk ' \
	  function examine(text,   count, word, i, driver, follower) { \
	    count = split(text, word, " "); driver = ""; follower = ""; \
	    for (i = 1; i + 2 <= count; i++) if (word[i] == "(" && (word[i + 1] in falling)) { \
	      if (word[i + 2] == "QN") driver = word[i + 1]; else if (word[i + 2] == "SI") follower = word[i + 1]; } \
	    return driver != "" && follower != "" && driver != follower ? driver : ""; } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$3 ~ /^SDFL/ { falling[$$2] = 1 } \
	  /^NETS/ { nets = 1; next } /^END NETS/ { nets = 0 } \
	  nets { text = text " " $$0; if ($$0 ~ /;[ \t]*$$/) { found = examine(text); text = ""; if (found != "") { print found; exit } } }' \
	  $(FLOORPLAN_SELFTEST_DEF)); \
	if [ -z "$$flop" ]; then \
	  echo "check-floorplan-selftest: FAIL, no SDFL flop feeds another one's scan input in $(FLOORPLAN_SELFTEST_DEF)"; exit 1; fi; \
	echo "check-floorplan-selftest: swapping $$flop to SDFH"; \
	FLOP="$$flop" awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 == ENVIRON["FLOP"] { sub(/^SDFL/, "SDFH", $$3) } { print }' \
	  $(FLOORPLAN_SELFTEST_DEF) > $(PORTS_WORK)/rising_first.def
	@cmp -s $(FLOORPLAN_SELFTEST_DEF) $(PORTS_WORK)/rising_first.def && \
	  { echo "check-floorplan-selftest: FAIL, the copy is unchanged"; exit 1; } || true
	@python3 scripts/check_floorplan.py $(FLOORPLAN_SELFTEST_DEF) > $(PORTS_WORK)/floorplan_source.log 2>&1 || true
	@if python3 scripts/check_floorplan.py $(PORTS_WORK)/rising_first.def > $(PORTS_WORK)/floorplan_rising_first.log 2>&1; then \
	  echo "check-floorplan-selftest: FAIL, the check passed"; exit 1; fi; \
	line=$$(grep -Em1 '^check_floorplan: FAIL: chain [0-9]+: its [0-9]+ falling-edge flops lead its rising-edge ones' \
	  $(PORTS_WORK)/floorplan_rising_first.log) || \
	  { echo "check-floorplan-selftest: FAIL, the order rule did not fail"; exit 1; }; \
	chain=$$(echo "$$line" | sed -E 's/.*: chain ([0-9]+):.*/\1/'); \
	grep -Eq "^check_floorplan: pass: chain $$chain: its [0-9]+ falling-edge flops lead" $(PORTS_WORK)/floorplan_source.log || \
	  { echo "check-floorplan-selftest: FAIL, chain $$chain fails the order rule on the source too"; exit 1; }; \
	echo "check-floorplan-selftest: pass, $$line"; \
	echo "check-floorplan-selftest: 1 passed, 0 failed"
