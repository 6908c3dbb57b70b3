# Flat timing of both levels, clock figures and counter latency

# Each target serves the six-slice block, and the same target with the
# suffix 8 the eight-slice one. Every path below follows FLAT_BLOCK, which
# the suffixed targets set for their own recipes.
FLAT_BLOCK := c2c_top
FLAT_SLICE_COUNT := 6
FLAT_DIR := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/$(FLAT_BLOCK)/7_final.v
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v

# Inner west slice, which the spine counter feeds directly, and a strap
# for u_slice0 one position nearer the spine than it stands
FLAT_INNER_WEST := u_slice2
FLAT_WRONG_POSITION := 1
FLAT_WRONG_STRAP := {1'b0, 1'b1}

FLAT8_TARGETS := flat-timing8 counter-latency8 check-flat-selftest8
$(FLAT8_TARGETS): FLAT_BLOCK := c2c_top8
$(FLAT8_TARGETS): FLAT_SLICE_COUNT := 8
$(FLAT8_TARGETS): FLAT_DIR := $(BUILD)/flat8
$(FLAT8_TARGETS): FLAT_INNER_WEST := u_slice3
$(FLAT8_TARGETS): FLAT_WRONG_POSITION := 2
$(FLAT8_TARGETS): FLAT_WRONG_STRAP := {1'b1, 1'b0}

# Parasitics of each corner, or the one set that serves every corner
flat_spef = $(firstword $(wildcard $(1)_$(2).spef) $(1).spef)
FLAT_TOP_SPEF_slow ?= $(call flat_spef,$(BUILD)/$(FLAT_BLOCK)/7_final,slow)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,$(BUILD)/$(FLAT_BLOCK)/7_final,fast)
FLAT_SLICE_SPEF_slow ?= $(call flat_spef,$(SLICE_DIR)/6_final,slow)
FLAT_SLICE_SPEF_fast ?= $(call flat_spef,$(SLICE_DIR)/6_final,fast)

# Setup at the slow corner, hold at the fast one, in both modes; the clock
# figures come with the functional run at the slow corner
FLAT_SESSIONS := func:SS:slow:1 func:FF:fast:0 shift:SS:slow:0 shift:FF:fast:0

# Block, slice count and slice netlist of every run of the router's timer
flat_inputs = FLAT_TOP=$(FLAT_BLOCK) FLAT_SLICE_COUNT=$(FLAT_SLICE_COUNT) PNR_THREADS=2 \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST)

# One session of the router's timer: $(call flat_session,MODE,CORNER,VIEW,FIGURES,REPORT,EXTRA)
flat_session = FLAT_MODE=$(1) KIT_CORNER=$(2) FLAT_CLOCK_FIGURES=$(4) $(flat_inputs) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(3)) FLAT_REPORT=$(5).rpt $(6) \
  $(PNR) -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(5).log 2>&1

session_field = $(word $(2),$(subst :, ,$(1)))

.PHONY: flat-timing flat-timing8
flat-timing flat-timing8:
	@mkdir -p $(FLAT_DIR); status=0; \
	echo "flat-timing: $(FLAT_BLOCK), $(FLAT_SLICE_COUNT) slices, top $(FLAT_TOP_NETLIST)"; \
	$(foreach session,$(FLAT_SESSIONS), \
	  report=$(FLAT_DIR)/$(call session_field,$(session),1)_$(call session_field,$(session),3); \
	  echo "flat-timing: $(call session_field,$(session),1) mode at $(call session_field,$(session),2)"; \
	  start=$$SECONDS; \
	  $(call flat_session,$(call session_field,$(session),1),$(call session_field,$(session),2),$(call \
	    session_field,$(session),3),$(call session_field,$(session),4),$$report) || status=1; \
	  grep -hE '^(flat|figure):' $$report.log; \
	  echo "flat-timing: $$((SECONDS - start)) s, report $$report.rpt";) \
	exit $$status

counter_latency = python3 scripts/counter_latency.py --top $(FLAT_BLOCK) --slices $(FLAT_SLICE_COUNT)

.PHONY: counter-latency counter-latency8
counter-latency counter-latency8:
	$(counter_latency) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)

# Each check on a bad input must fail, and with its own message
FLAT_SELFTEST = $(FLAT_DIR)/selftest
expect_failure = echo "selftest: $(1)"; \
  if $(3) > $(FLAT_SELFTEST)/$(4).log 2>&1; then \
    echo "selftest: FAIL: $(1) passed on a bad input"; status=1; \
  elif ! grep -qE '$(2)' $(FLAT_SELFTEST)/$(4).log; then \
    echo "selftest: FAIL: $(1) failed, but not with '$(2)', see $(FLAT_SELFTEST)/$(4).log"; status=1; \
  else echo "selftest: pass: $(1) failed as it must"; fi
FLAT_WRONG_MESSAGE = u_slice0: slice_position tied to $(FLAT_WRONG_POSITION).* puts the slice at position
expect_changed = if cmp -s $(1) $(2); then echo "selftest: FAIL: the edit left $(2) as $(1)"; status=1; fi

.PHONY: check-flat-selftest check-flat-selftest8
check-flat-selftest check-flat-selftest8:
	@mkdir -p $(FLAT_SELFTEST); status=0; \
	echo "selftest: $(FLAT_BLOCK), $(FLAT_SLICE_COUNT) slices"; \
	sed '/(.A(sched_in\[0\]),$$/{N;s/ BUF[A-Za-z0-9_]* \([^ ]*\) (.A(sched_in\[0\]),\n *.Y(/ DFFHQNx1_ASAP7_75t_R \1 (.CLK(core_clk), .D(sched_in[0]),\n    .QN(/}' \
	  $(FLAT_SLICE_NETLIST) > $(FLAT_SELFTEST)/slice_extra_stage.v; \
	$(call expect_changed,$(FLAT_SLICE_NETLIST),$(FLAT_SELFTEST)/slice_extra_stage.v); \
	$(call expect_failure,counter latency with an extra register on sched_in[0],more than 4,$(counter_latency) \
	  $(FLAT_TOP_NETLIST) $(FLAT_SELFTEST)/slice_extra_stage.v,latency_extra_stage); \
	sed "/^ *c2c_slice u_slice0 /,/;\$$/{/\.slice_position({/{:join;/})/!{N;b join};s/\.slice_position({[^}]*})/.slice_position($(FLAT_WRONG_STRAP))/}}" \
	  $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST)/top_wrong_position.v; \
	$(call expect_changed,$(FLAT_TOP_NETLIST),$(FLAT_SELFTEST)/top_wrong_position.v); \
	$(call expect_failure,counter latency with u_slice0 strapped at position $(FLAT_WRONG_POSITION),$(FLAT_WRONG_MESSAGE),$(counter_latency) \
	  $(FLAT_SELFTEST)/top_wrong_position.v $(FLAT_SLICE_NETLIST),latency_wrong_position); \
	sed 's/u_spine\.u_counter\.count_/u_spine.u_counter.tally_/g' $(FLAT_TOP_NETLIST) > $(FLAT_SELFTEST)/top_no_counter.v; \
	$(call expect_changed,$(FLAT_TOP_NETLIST),$(FLAT_SELFTEST)/top_no_counter.v); \
	$(call expect_failure,flat timing without the spine counter,group sched hop $(FLAT_INNER_WEST): no setup path,FLAT_MODE=func \
	  KIT_CORNER=SS $(flat_inputs) FLAT_TOP_NETLIST=$(FLAT_SELFTEST)/top_no_counter.v \
	  FLAT_REPORT=$(FLAT_SELFTEST)/no_counter.rpt $(PNR) -no_splash -threads 2 -exit scripts/flat_timing.tcl,flat_no_counter); \
	$(call expect_failure,clock figures with a 1 ps insertion limit,core_clk_insertion .* over its limit,FLAT_MODE=func \
	  KIT_CORNER=SS $(flat_inputs) FLAT_CLOCK_FIGURES=1 FLAT_INSERTION_PS=1 FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_REPORT=$(FLAT_SELFTEST)/insertion.rpt \
	  $(PNR) -no_splash -threads 2 -exit scripts/flat_timing.tcl,clock_insertion); \
	exit $$status
