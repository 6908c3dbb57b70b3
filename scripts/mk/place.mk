# Placed top with the latencies of its clock trees

# Each target serves the six-slice block, and the same target with the
# suffix 8 the eight-slice one. Every block path follows PLACE_TOP_DIR.
PLACE_BLOCK := c2c_top
PLACE_SLICE_COUNT := 6
PLACE_LEVEL := top
PLACE_TOP_DIR = $(TOP_DIR)
PLACE_DIR := $(BUILD)/place_check

PLACE8_TARGETS := place-top-slack8 place-top-slack-selftest8 check-slack8 check-route-selftest8
$(PLACE8_TARGETS): PLACE_BLOCK := c2c_top8
$(PLACE8_TARGETS): PLACE_SLICE_COUNT := 8
$(PLACE8_TARGETS): PLACE_LEVEL := top8
$(PLACE8_TARGETS): PLACE_TOP_DIR = $(BUILD)/c2c_top8
$(PLACE8_TARGETS): PLACE_DIR := $(BUILD)/place_check8

PLACE_TOP_DB ?= $(PLACE_TOP_DIR)/5_place.odb
PLACE_TOP_ROUTE_LOG ?= $(PLACE_TOP_DIR)/6_route.log
PLACE_TOP_LATENCY_FILE ?= $(TOP_SLICE_LATENCY_FILE)
PLACE_TOP_LOG = $(PLACE_DIR)/top_slack.log

# One run of the check: $(call place_top_slack,DATABASE,ROUTE_LOG,LATENCY_FILE,LOG[,SLICE_COUNT])
place_top_slack = TOP_BUILD=$(PLACE_TOP_DIR) TOP_DESIGN=$(PLACE_BLOCK) PLACE_TOP_SLICE_COUNT=$(or $(5),$(PLACE_SLICE_COUNT)) \
  TOP_SLICE_LIB=$(TOP_SLICE_LIB) PLACE_TOP_DB=$(1) PLACE_TOP_ROUTE_LOG=$(2) \
  PLACE_TOP_LATENCY_FILE=$(3) $(call pnr_stage,scripts/place_top_slack.tcl,$(4))

# The inputs are named in the recipe, so that make never reruns a flow
# stage for them
.PHONY: place-top-slack place-top-slack8
place-top-slack place-top-slack8:
	@mkdir -p $(PLACE_DIR); start=$$SECONDS; \
	echo "place-check: timing $(PLACE_TOP_DB) of $(PLACE_BLOCK)"; \
	$(call place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_TOP_LATENCY_FILE),$(PLACE_TOP_LOG)); \
	status=$$?; \
	grep -E '^(place-check:|Error)' $(PLACE_TOP_LOG) || echo "place-check: FAIL: no result in $(PLACE_TOP_LOG)"; \
	echo "place-check: $$((SECONDS - start)) s, log $(PLACE_TOP_LOG)"; \
	exit $$status

# The check and the slack comparison on bad inputs. Each case counts as
# passed only when the command fails with the expected message.
PLACE_SELFTEST = $(PLACE_DIR)/selftest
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
place_check_slack = python3 scripts/check_slack.py $(SLICE_DIR)/3_place.log $(1) $(PLACE_SELFTEST)/no_pending \
  --level $(PLACE_LEVEL)

.PHONY: place-top-slack-selftest place-top-slack-selftest8
place-top-slack-selftest: place-top-slack
place-top-slack-selftest8: place-top-slack8
place-top-slack-selftest place-top-slack-selftest8:
	@rm -rf $(PLACE_SELFTEST); mkdir -p $(PLACE_SELFTEST); passed=0; failed=0; start=$$SECONDS; \
	: > $(PLACE_SELFTEST)/empty_latency.txt; \
	: > $(PLACE_SELFTEST)/no_pending; \
	$(call place_expect_failure,a missing latency file,input .*none.txt is missing,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_SELFTEST)/none.txt,$(PLACE_SELFTEST)/no_latency.log),no_latency) \
	$(call place_expect_failure,an empty latency file,not a latency in ps,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_SELFTEST)/empty_latency.txt,$(PLACE_SELFTEST)/empty_latency.log),empty_latency) \
	$(call place_expect_failure,a placed block held to one slice more,holds $(PLACE_SLICE_COUNT) slices and $(PLACE_BLOCK) needs [0-9]+,$(call \
	  place_top_slack,$(PLACE_TOP_DB),$(PLACE_TOP_ROUTE_LOG),$(PLACE_TOP_LATENCY_FILE),$(PLACE_SELFTEST)/slice_count.log,$$(($(PLACE_SLICE_COUNT) + 1))),slice_count) \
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
	$(call place_expect_failure,a stream in setup of -1.0 ps that no open item lists,FAIL: slack_place_$(PLACE_LEVEL)_stream_in_setup -1.0 ps.* not listed,$(call \
	  place_check_slack,$(PLACE_SELFTEST)/stream_in_miss.log),stream_in_miss) \
	grep -v '^place-check: scan out ' $(PLACE_TOP_LOG) > $(PLACE_SELFTEST)/no_scan_out.log; \
	$(call place_expect_changed,$(PLACE_TOP_LOG),$(PLACE_SELFTEST)/no_scan_out.log) \
	$(call place_expect_failure,a check log without the scan out line,reports 8 interfaces,$(call \
	  place_check_slack,$(PLACE_SELFTEST)/no_scan_out.log),no_scan_out) \
	$(call place_expect_failure,the placement log in place of the check log,reports 0 interfaces,$(call \
	  place_check_slack,$(PLACE_TOP_DIR)/5_place.log),place_log) \
	echo "place-top-slack-selftest: $$((SECONDS - start)) s"; \
	echo "place-top-slack-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Placed slack of the slice and the eight-slice block against the open items
.PHONY: check-slack8
check-slack8: place-top-slack8
	python3 scripts/check_slack.py $(SLICE_DIR)/3_place.log $(PLACE_TOP_LOG) tb/pending --level $(PLACE_LEVEL)

# The routed check on the block's route log, then on bad inputs: a missing
# log, a log without the last slice's word clocks, and a core clock miss
# that no open item lists
ROUTE_SELFTEST = $(PLACE_DIR)/route_selftest
ROUTE_LAST_SLICE := phy5
check-route-selftest8: ROUTE_LAST_SLICE := phy7
check_route = python3 scripts/check_route.py --slices $(PLACE_LEVEL)=$(PLACE_SLICE_COUNT) \
  $(or $(2),$(ROUTE_SELFTEST)/no_pending) $(PLACE_LEVEL) $(1)

.PHONY: check-route-selftest check-route-selftest8
check-route-selftest check-route-selftest8:
	@rm -rf $(ROUTE_SELFTEST); mkdir -p $(ROUTE_SELFTEST); passed=0; failed=0; \
	: > $(ROUTE_SELFTEST)/no_pending; \
	echo "check-route-selftest: $(PLACE_BLOCK), $(PLACE_SLICE_COUNT) slices, $(PLACE_TOP_ROUTE_LOG)"; \
	$(call route_expect_pass,the route log against the open items,$(call check_route,$(PLACE_TOP_ROUTE_LOG),tb/pending),as_is) \
	$(call route_expect_failure,a missing route log,is missing,$(call check_route,$(ROUTE_SELFTEST)/none.log),missing) \
	grep -v '^route: extracted $(ROUTE_LAST_SLICE)_' $(PLACE_TOP_ROUTE_LOG) > $(ROUTE_SELFTEST)/no_last_slice.log; \
	$(call route_expect_failure,a route log without $(ROUTE_LAST_SLICE)'s clocks,no routed setup and hold of 2 clocks,$(call \
	  check_route,$(ROUTE_SELFTEST)/no_last_slice.log),no_last_slice) \
	sed -E 's/^(route: extracted core_clk +setup WNS +)[-0-9.]+/\1-1.0/' $(PLACE_TOP_ROUTE_LOG) > $(ROUTE_SELFTEST)/core_miss.log; \
	$(call route_expect_failure,a core clock setup of -1.0 ps,FAIL: slack_route_$(PLACE_LEVEL)_core_clk_setup -1.0 ps.* not listed,$(call \
	  check_route,$(ROUTE_SELFTEST)/core_miss.log),core_miss) \
	echo "check-route-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

route_expect_failure = echo "check-route-selftest: $(1)"; \
  if $(3) > $(ROUTE_SELFTEST)/$(4).out 2>&1; then \
    echo "check-route-selftest: FAIL: $(1) passed"; failed=$$((failed + 1)); \
  elif line=$$(grep -Em1 -- '$(2)' $(ROUTE_SELFTEST)/$(4).out); then \
    echo "check-route-selftest: pass: $$line"; passed=$$((passed + 1)); \
  else \
    echo "check-route-selftest: FAIL: $(1) failed, but not with '$(2)'"; failed=$$((failed + 1)); \
  fi;
route_expect_pass = echo "check-route-selftest: $(1)"; \
  if $(2) > $(ROUTE_SELFTEST)/$(3).out 2>&1; then \
    echo "check-route-selftest: pass: $(1) passes"; passed=$$((passed + 1)); \
  else \
    echo "check-route-selftest: FAIL: $(1) fails, see $(ROUTE_SELFTEST)/$(3).out"; failed=$$((failed + 1)); \
  fi;
