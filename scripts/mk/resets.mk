# Reset sweeps and the position check of the top testbench

RESETS_DIR := $(BUILD)/resets
RESETS_THREADS ?= 3
RESETS_SEEDS ?= 1 2 3
RESETS_RUNS ?= reset_min reset_phy_first sweep_rx sweep_full sweep_tx sweep_core sweep_handshake reset_core reset_rx reset_tx reset_all
RESETS_BAD_RUN ?= sweep_tx
RESETS_BENCH_SOURCES := $(shell grep -v '^//' tb/c2c_tb.f)

VERILATE_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(RESETS_THREADS) --top-module c2c_tb -o tb

.PHONY: reset-sweep reset-sweep-bad reset-sweep8 position-bad

$(RESETS_DIR)/obj/tb: tb/c2c_tb.f $(RESETS_BENCH_SOURCES)
	@mkdir -p $(RESETS_DIR)/obj
	@echo "reset-sweep: building the bench in $(RESETS_DIR)/obj"
	$(VERILATE_BENCH) --Mdir $(RESETS_DIR)/obj -f tb/c2c_tb.f > $(RESETS_DIR)/build.log 2>&1

reset-sweep: $(RESETS_DIR)/obj/tb
	tb/run_resets.sh $(RESETS_DIR)/obj/tb $(RESETS_DIR)/logs "$(RESETS_SEEDS)" $(RESETS_RUNS)

# Let the transmit sender keep its frame in progress through a reset, in a copy of the
# RTL: the sweep case must fail
reset-sweep-bad:
	@rm -rf $(RESETS_DIR)/bad && mkdir -p $(RESETS_DIR)/bad/rtl $(RESETS_DIR)/bad/obj
	cp rtl/*.sv $(RESETS_DIR)/bad/rtl/
	sed -i '/if (!rst_n) begin/,/end else/{/^ *active <= 1.b0;$$/d}' $(RESETS_DIR)/bad/rtl/c2c_tx_sender.sv
	@if cmp -s rtl/c2c_tx_sender.sv $(RESETS_DIR)/bad/rtl/c2c_tx_sender.sv; then \
	  echo "reset-sweep-bad: FAIL, the reset term was not found"; exit 1; fi
	sed 's|^rtl/|$(RESETS_DIR)/bad/rtl/|' tb/c2c_tb.f > $(RESETS_DIR)/bad/files.f
	$(VERILATE_BENCH) --Mdir $(RESETS_DIR)/bad/obj -f $(RESETS_DIR)/bad/files.f > $(RESETS_DIR)/bad/build.log 2>&1
	@if tb/run_resets.sh $(RESETS_DIR)/bad/obj/tb $(RESETS_DIR)/bad/logs 1 $(RESETS_BAD_RUN); then \
	  echo "reset-sweep-bad: FAIL, the missing reset went unseen"; exit 1; \
	else echo "reset-sweep-bad: PASS, the missing reset was seen"; fi

# Eight-slice block
RESETS8_DIR := $(BUILD)/resets8

$(RESETS8_DIR)/obj/tb: tb/c2c_tb.f $(RESETS_BENCH_SOURCES)
	@mkdir -p $(RESETS8_DIR)/obj
	@echo "reset-sweep8: building the eight-slice bench in $(RESETS8_DIR)/obj"
	$(VERILATE_BENCH) +define+C2C_TB_TOP8 --Mdir $(RESETS8_DIR)/obj -f tb/c2c_tb.f > $(RESETS8_DIR)/build.log 2>&1

reset-sweep8: $(RESETS8_DIR)/obj/tb
	tb/run_resets.sh $(RESETS8_DIR)/obj/tb $(RESETS8_DIR)/logs "$(RESETS_SEEDS)" $(RESETS_RUNS)

# Tie one slice to the wrong position in a copy of the RTL, in each block, and
# give the ring a second register across the spine: the positions run must fail
# on every copy
POSITION_DIR := $(BUILD)/tb8/position

position-bad:
	POSITION_THREADS=$(RESETS_THREADS) tb/run_position_bad.sh $(POSITION_DIR)/top8 top8 strap 0 2
	POSITION_THREADS=$(RESETS_THREADS) tb/run_position_bad.sh $(POSITION_DIR)/top top strap 4 2
	POSITION_THREADS=$(RESETS_THREADS) tb/run_position_bad.sh $(POSITION_DIR)/ring8 top8 ring
