# Answers to the surviving mutants of the top's mutant check

MUTANTS_DIR := $(BUILD)/mutants
MUTANT_EQUIV_THREADS ?= 2
MUTANT_EQUIV_BUDGET_S ?= 1500

# Register files as the kit's cells, compared at their pins, or built from their
# models. With the models no run was decided within the budget, the bad input included.
MUTANT_MACROS ?= boxes
export MUTANT_MACROS

# Mutant and the smallest unit that holds it and its argument
MUTANT_UNITS := 21:tx_path 23:rx_release 90:tx_path 96:rx_path
MUTANT_BAD_UNITS := tx_we0:tx_path rx_we0:rx_release

.PHONY: mutant-equiv mutant-equiv-bad mutant-proofs mutant-proofs-bad mutant-prove gap-saturate gap-saturate-bad

# Equivalence checker, each mutant against its unit
mutant-equiv:
	@status=0; for pair in $(MUTANT_UNITS); do \
	  mutant=$${pair%%:*}; unit=$${pair##*:}; \
	  THREADS=$(MUTANT_EQUIV_THREADS) EQUIV_BUDGET_S=$(MUTANT_EQUIV_BUDGET_S) \
	    tools/eqcheck/mutant.sh $$mutant $$unit $(MUTANTS_DIR)/eqcheck_$(MUTANT_MACROS)/$${unit}_$$mutant || status=1; \
	done; exit $$status

# A transmit macro that never writes: the checker must find it, exit 1
mutant-equiv-bad:
	@status=0; THREADS=$(MUTANT_EQUIV_THREADS) EQUIV_BUDGET_S=$(MUTANT_EQUIV_BUDGET_S) \
	  tools/eqcheck/mutant.sh tx_we0 tx_path $(MUTANTS_DIR)/eqcheck_$(MUTANT_MACROS)/tx_path_tx_we0 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "mutant-equiv-bad: PASS, the dead write enable was found"; \
	else echo "mutant-equiv-bad: FAIL, exit $$status instead of 1"; exit 1; fi

# Bounded search for a difference on a miter of each unit and its mutant, one
# target each, so that make -j runs them side by side. Each bound is the depth
# that the search reached in its first run, within an hour for 21 and half an
# hour for the others.
MUTANT_BMC_STEPS_21 ?= 107
MUTANT_BMC_STEPS_23 ?= 55
MUTANT_BMC_STEPS_90 ?= 65
MUTANT_BMC_STEPS_96 ?= 35
MUTANT_BMC_STEPS_tx_we0 ?= 80
MUTANT_BMC_STEPS_rx_we0 ?= 60
MITER_BMC_S ?= 3600
export MITER_BMC_S

mutant-proofs: $(foreach pair,$(MUTANT_UNITS),mutant-bmc-$(firstword $(subst :, ,$(pair))))

mutant-bmc-%:
	tools/eqcheck/miter.sh $* $(patsubst $*:%,%,$(filter $*:%,$(MUTANT_UNITS))) bmc $(MUTANT_BMC_STEPS_$*) \
	  $(MUTANTS_DIR)/formal/$*_bmc

# Each bad input must show a difference within its bound
mutant-proofs-bad: $(foreach pair,$(MUTANT_BAD_UNITS),mutant-bad-$(firstword $(subst :, ,$(pair))))

mutant-bad-%:
	@result=0; tools/eqcheck/miter.sh $* $(patsubst $*:%,%,$(filter $*:%,$(MUTANT_BAD_UNITS))) bmc \
	  $(MUTANT_BMC_STEPS_$*) $(MUTANTS_DIR)/formal/$*_bmc || result=$$?; \
	if [ $$result -eq 1 ]; then echo "mutant-proofs-bad: PASS, $* differs"; \
	else echo "mutant-proofs-bad: FAIL, $* gave exit $$result instead of 1"; exit 1; fi

# Unbounded attempt, which passes only on a proof
MUTANT_PROVE_S ?= 1800

mutant-prove:
	@status=0; for pair in $(MUTANT_UNITS); do \
	  mutant=$${pair%%:*}; unit=$${pair##*:}; \
	  tools/eqcheck/miter.sh $$mutant $$unit prove $(MUTANT_PROVE_S) $(MUTANTS_DIR)/formal/$${mutant}_prove || status=1; \
	done; exit $$status

# RX_GAP of slice 5 counted to saturation and held there, over 733,000 cycles
GAP_RUN = poppy sim -f $(1) --timescale 1ns/1ps --top c2c_tb --seed 1 --threads 1 --build-threads 1 \
  +test=gap_saturate +period_ns=0.678 +seed=1

gap-saturate:
	@mkdir -p $(MUTANTS_DIR)/gap
	@echo "gap-saturate: running, log in $(MUTANTS_DIR)/gap/rtl.log"
	@status=0; $(call GAP_RUN,tb/c2c_tb.f) > $(MUTANTS_DIR)/gap/rtl.log 2>&1 || status=$$?; \
	grep -E "RX_GAP reads|^BENCH" $(MUTANTS_DIR)/gap/rtl.log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(MUTANTS_DIR)/gap/rtl.log; then echo "gap-saturate: PASS"; \
	else echo "gap-saturate: FAIL, exit $$status"; exit 1; fi

# Let RX_GAP of slice 5 wrap, in a copy of the RTL: the run must fail on the count
gap-saturate-bad:
	@rm -rf $(MUTANTS_DIR)/gap/bad && mkdir -p $(MUTANTS_DIR)/gap/bad
	python3 tests/mutants/mutate.py 105 $(MUTANTS_DIR)/gap/bad/rtl
	sed 's|^rtl/|$(MUTANTS_DIR)/gap/bad/rtl/|' tb/c2c_tb.f > $(MUTANTS_DIR)/gap/bad/files.f
	@status=0; $(call GAP_RUN,$(MUTANTS_DIR)/gap/bad/files.f) > $(MUTANTS_DIR)/gap/bad/sim.log 2>&1 || status=$$?; \
	grep -E "RX_GAP reads|^BENCH" $(MUTANTS_DIR)/gap/bad/sim.log; \
	if [ $$status -ne 0 ] && grep -q "BENCH FAIL past saturation: slice 5 RX_GAP" $(MUTANTS_DIR)/gap/bad/sim.log; then \
	  echo "gap-saturate-bad: PASS, the wrapped counter was seen"; \
	else echo "gap-saturate-bad: FAIL, exit $$status, the wrapped counter went unseen"; exit 1; fi
