# Top ports over their slice pins

PORTS_WORK ?= $(BUILD)/ports
PORTS_TOP_DEF ?= $(BUILD)/c2c_top/7_final.def
PORTS_SLICE_LEF ?= $(BUILD)/c2c_slice/c2c_slice.lef
CHECK_PORTS := python3 scripts/check_ports.py

$(PORTS_WORK):
	mkdir -p $@

# Stream and PHY ports of the routed top over their slice pins. The inputs
# are named in the recipe, so that make never rebuilds a flow stage for them.
.PHONY: check-ports
check-ports:
	$(CHECK_PORTS) $(PORTS_TOP_DEF) $(PORTS_SLICE_LEF)

# $(call ports_expect_fail,CASE,PATTERN,ARGUMENTS) counts CASE as passed only
# when the check exits non-zero and prints PATTERN
ports_expect_fail = if $(CHECK_PORTS) $(3) > $(PORTS_WORK)/selftest_$(1).log 2>&1; then \
	  echo "check-ports-selftest: $(1): FAIL, the check passed"; failed=$$((failed + 1)); \
	elif line=$$(grep -Em1 '$(2)' $(PORTS_WORK)/selftest_$(1).log); then \
	  echo "check-ports-selftest: $(1): pass, $$line"; passed=$$((passed + 1)); \
	else \
	  echo "check-ports-selftest: $(1): FAIL, no line matches '$(2)'"; failed=$$((failed + 1)); \
	fi;

# The check must fail on each doctored copy and on a tightened limit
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
	# Turn the outermost east slice by 90 degrees
	@awk '$$1 == "-" && $$2 == "u_slice5" && $$NF == ";" { $$(NF - 1) = "E" } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/turned_slice.def
	# Cut one port's path off its slice pin
	@sed 's/ ( u_slice3 tx_data\[10\] )//' $(PORTS_TOP_DEF) > $(PORTS_WORK)/lost_pin.def
	# Let one port's path reach a second slice pin
	@sed 's/( u_slice3 tx_data\[10\] )/& ( u_slice4 tx_data[10] )/' $(PORTS_TOP_DEF) > $(PORTS_WORK)/second_pin.def
	# Misspell one keyword of a port
	@awk '$$1 == "-" && $$2 == "tx3_data[10]" && $$4 == "NET" { port = 1 } \
	  port && $$2 == "LAYER" { $$2 = "LAYR"; port = 0 } { print }' \
	  $(PORTS_TOP_DEF) > $(PORTS_WORK)/misspelt.def
	@for name in moved_port unmirrored_slice turned_slice lost_pin second_pin misspelt; do \
	  if cmp -s $(PORTS_TOP_DEF) $(PORTS_WORK)/$$name.def; then \
	    echo "check-ports-selftest: $$name.def is unchanged, so the fault was not written"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	$(call ports_expect_fail,moved_port,^check_ports: FAIL: port tx3_data\[10\] at x .* um from u_slice3/tx_data\[10\],$(PORTS_WORK)/moved_port.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,unmirrored_slice,^check_ports: FAIL: port (tx|rx|phy)0_\S+ at x .* um from u_slice0/,$(PORTS_WORK)/unmirrored_slice.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,turned_slice,^check_ports: FAIL: u_slice5 has orientation E,$(PORTS_WORK)/turned_slice.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,lost_pin,^check_ports: FAIL: port tx3_data\[10\] reaches no slice pin,$(PORTS_WORK)/lost_pin.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,second_pin,^check_ports: FAIL: port tx3_data\[10\] reaches 2 slice pins,$(PORTS_WORK)/second_pin.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,misspelt,^check_ports: FAIL: .*cannot parse .+ in pin tx3_data\[10\],$(PORTS_WORK)/misspelt.def $(PORTS_SLICE_LEF)) \
	$(call ports_expect_fail,tight_limit,^check_ports: FAIL: north[0-9]: [0-9]+ ports over .* [1-9][0-9]* faulty,$(PORTS_TOP_DEF) $(PORTS_SLICE_LEF) --limit 0.1) \
	$(call ports_expect_fail,missing_def,is missing,$(PORTS_WORK)/no_such.def $(PORTS_SLICE_LEF)) \
	echo "check-ports-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
