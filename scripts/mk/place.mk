# Placed top with the latencies of its clock trees

PLACE_DIR := $(BUILD)/place_check
PLACE_TOP_DB ?= $(TOP_DIR)/5_place.odb
PLACE_TOP_ROUTE_LOG ?= $(TOP_DIR)/6_route.log
PLACE_TOP_LATENCY_FILE ?= $(TOP_SLICE_LATENCY_FILE)
PLACE_TOP_LOG := $(PLACE_DIR)/top_slack.log

# One run of the check: $(call place_top_slack,DATABASE,ROUTE_LOG,LATENCY_FILE,LOG)
place_top_slack = TOP_BUILD=$(TOP_DIR) TOP_SLICE_LIB=$(TOP_SLICE_LIB) PLACE_TOP_DB=$(1) PLACE_TOP_ROUTE_LOG=$(2) \
  PLACE_TOP_LATENCY_FILE=$(3) $(call pnr_stage,scripts/place_top_slack.tcl,$(4))

# The inputs are named in the recipe, so that make never reruns a flow
# stage for them
.PHONY: place-top-slack
place-top-slack:
	@mkdir -p $(PLACE_DIR); start=$$SECONDS; \
	echo "place-check: timing $(PLACE_TOP_DB)"; \
	$(call place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_TOP_LATENCY_FILE),$(PLACE_TOP_LOG)); \
	status=$$?; \
	grep -E '^(place-check:|Error)' $(PLACE_TOP_LOG) || echo "place-check: FAIL: no result in $(PLACE_TOP_LOG)"; \
	echo "place-check: $$((SECONDS - start)) s, log $(PLACE_TOP_LOG)"; \
	exit $$status

# The check and the slack comparison on bad inputs. Each case counts as
# passed only when the command fails with the expected message.
PLACE_SELFTEST := $(PLACE_DIR)/selftest
place_expect_failure = echo "place-top-slack-selftest: $(1)"; \
  if { $(3); } > $(PLACE_SELFTEST)/$(4).out 2>&1; then \
    echo "place-top-slack-selftest: FAIL: $(1) passed"; failed=$$((failed + 1)); \
  elif line=$$(grep -shEm1 -- '$(2)' $(PLACE_SELFTEST)/$(4).out $(PLACE_SELFTEST)/$(4).log); [ -n "$$line" ]; then \
    echo "place-top-slack-selftest: pass: $$line"; passed=$$((passed + 1)); \
  else \
    echo "place-top-slack-selftest: FAIL: $(1) failed, but not with '$(2)'"; failed=$$((failed + 1)); \
  fi;
place_expect_changed = if cmp -s $(1) $(2); then \
  echo "place-top-slack-selftest: FAIL: the edit left $(2) as $(1)"; failed=$$((failed + 1)); fi;
place_check_slack = python3 scripts/check_slack.py $(SLICE_DIR)/3_place.log $(1) $(PLACE_SELFTEST)/no_pending

.PHONY: place-top-slack-selftest
place-top-slack-selftest: place-top-slack
	@rm -rf $(PLACE_SELFTEST); mkdir -p $(PLACE_SELFTEST); passed=0; failed=0; start=$$SECONDS; \
	: > $(PLACE_SELFTEST)/empty_latency.txt; \
	: > $(PLACE_SELFTEST)/no_pending; \
	$(call place_expect_failure,a missing latency file,input .*none.txt is missing,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_SELFTEST)/none.txt,$(PLACE_SELFTEST)/no_latency.log),no_latency) \
	$(call place_expect_failure,an empty latency file,not a latency in ps,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_SELFTEST)/empty_latency.txt,$(PLACE_SELFTEST)/empty_latency.log),empty_latency) \
	$(call place_expect_failure,a missing route log,input .*none.log is missing,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_SELFTEST)/none.log,$(PLACE_TOP_LATENCY_FILE),$(PLACE_SELFTEST)/no_route.log),no_route) \
	grep -v '^route: spine leaf tree on ' $(PLACE_TOP_ROUTE_LOG) > $(PLACE_SELFTEST)/no_stage_route.log; \
	$(call place_expect_changed,$(PLACE_TOP_ROUTE_LOG),$(PLACE_SELFTEST)/no_stage_route.log) \
	$(call place_expect_failure,a route log without the spine stage,names no spine stage,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_SELFTEST)/no_stage_route.log,$(PLACE_TOP_LATENCY_FILE),$(PLACE_SELFTEST)/no_stage.log),no_stage) \
	printf '%s\n' 'read_db $(PLACE_TOP_DB)' 'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getName] eq "c2c_slice"} { $$inst rename [string map {u_slice u_block} [$$inst getName]] }' \
	  '}' 'write_db $(PLACE_SELFTEST)/renamed_slices.odb' > $(PLACE_SELFTEST)/rename_slices.tcl; \
	$(call pnr_stage,$(PLACE_SELFTEST)/rename_slices.tcl,$(PLACE_SELFTEST)/rename_slices.log) || failed=$$((failed + 1)); \
	cp $(PLACE_TOP_ROUTE_LOG) $(PLACE_SELFTEST)/route.log; \
	$(call place_expect_failure,a placed top whose slices are renamed,stream in: no ends,$(call \
	  place_top_slack,$(PLACE_SELFTEST)/renamed_slices.odb,$(PLACE_SELFTEST)/route.log,$(PLACE_TOP_LATENCY_FILE),$(PLACE_SELFTEST)/renamed.log),renamed) \
	sed -E 's/^(place-check: stream in +[0-9]+ ends +max +)[-0-9.]+/\1-1.0/' $(PLACE_TOP_LOG) > $(PLACE_SELFTEST)/stream_in_miss.log; \
	$(call place_expect_changed,$(PLACE_TOP_LOG),$(PLACE_SELFTEST)/stream_in_miss.log) \
	$(call place_expect_failure,a stream in setup of -1.0 ps that no open item lists,FAIL: slack_place_top_stream_in_setup -1.0 ps.* not listed,$(call \
	  place_check_slack,$(PLACE_SELFTEST)/stream_in_miss.log),stream_in_miss) \
	grep -v '^place-check: scan out ' $(PLACE_TOP_LOG) > $(PLACE_SELFTEST)/no_scan_out.log; \
	$(call place_expect_changed,$(PLACE_TOP_LOG),$(PLACE_SELFTEST)/no_scan_out.log) \
	$(call place_expect_failure,a check log without the scan out line,reports 8 interfaces,$(call \
	  place_check_slack,$(PLACE_SELFTEST)/no_scan_out.log),no_scan_out) \
	$(call place_expect_failure,the placement log in place of the check log,reports 0 interfaces,$(call \
	  place_check_slack,$(TOP_DIR)/5_place.log),place_log) \
	echo "place-top-slack-selftest: $$((SECONDS - start)) s"; \
	echo "place-top-slack-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
