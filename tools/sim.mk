# Four-state reset runs of both blocks

RESET_X_DIR := $(BUILD)/reset_x
RESET_X_THREADS ?= 2
RESET_X_SLICE_NETLIST ?= $(BUILD)/synth/c2c_slice.v
RESET_X_TOP_NETLIST ?= $(BUILD)/synth/c2c_top.v

.PHONY: reset-x reset-x-rtl reset-x-gates reset-x-bad
reset-x: reset-x-rtl reset-x-gates

reset-x-rtl:
	THREADS=$(RESET_X_THREADS) tools/poppy/reset_x.sh rtl $(RESET_X_DIR)/rtl

reset-x-gates:
	THREADS=$(RESET_X_THREADS) tools/poppy/reset_x.sh gates $(RESET_X_DIR)/gates \
	  $(RESET_X_SLICE_NETLIST) $(RESET_X_TOP_NETLIST)

# Drop the reset of rx_valid in a copy of the RTL: the run must fail
reset-x-bad:
	@rm -rf $(RESET_X_DIR)/bad && mkdir -p $(RESET_X_DIR)/bad/rtl
	cp rtl/*.sv $(RESET_X_DIR)/bad/rtl/
	sed -i '/if (!rst_n) begin/,/end else begin/{/^ *rx_valid <= 1.b0;$$/d}' $(RESET_X_DIR)/bad/rtl/c2c_rx_stream.sv
	@if cmp -s rtl/c2c_rx_stream.sv $(RESET_X_DIR)/bad/rtl/c2c_rx_stream.sv; then \
	  echo "reset-x-bad: FAIL, the reset term was not found"; exit 1; fi
	@if RTL_DIR=$(RESET_X_DIR)/bad/rtl THREADS=$(RESET_X_THREADS) tools/poppy/reset_x.sh rtl $(RESET_X_DIR)/bad; then \
	  echo "reset-x-bad: FAIL, the missing reset went unseen"; exit 1; \
	else echo "reset-x-bad: PASS, the missing reset was seen"; fi

# The eight-slice block
RESET_X8_DIR := $(BUILD)/reset_x8
RESET_X_TOP8_NETLIST ?= $(BUILD)/synth/c2c_top8.v
reset_x8 = RESET_X_TOP=c2c_top8 THREADS=$(RESET_X_THREADS) tools/poppy/reset_x.sh

.PHONY: reset-x8 reset-x8-rtl reset-x8-gates reset-x8-bad
reset-x8: reset-x8-rtl reset-x8-gates

reset-x8-rtl:
	$(reset_x8) rtl $(RESET_X8_DIR)/rtl

reset-x8-gates:
	$(reset_x8) gates $(RESET_X8_DIR)/gates $(RESET_X_SLICE_NETLIST) $(RESET_X_TOP8_NETLIST)

# Drop the reset of rx_valid in a copy of the RTL: the block's run must fail
reset-x8-bad:
	@rm -rf $(RESET_X8_DIR)/bad && mkdir -p $(RESET_X8_DIR)/bad/rtl
	cp rtl/*.sv $(RESET_X8_DIR)/bad/rtl/
	sed -i '/if (!rst_n) begin/,/end else begin/{/^ *rx_valid <= 1.b0;$$/d}' $(RESET_X8_DIR)/bad/rtl/c2c_rx_stream.sv
	@if cmp -s rtl/c2c_rx_stream.sv $(RESET_X8_DIR)/bad/rtl/c2c_rx_stream.sv; then \
	  echo "reset-x8-bad: FAIL, the reset term was not found"; exit 1; fi
	@if RTL_DIR=$(RESET_X8_DIR)/bad/rtl $(reset_x8) rtl $(RESET_X8_DIR)/bad; then \
	  echo "reset-x8-bad: FAIL, the missing reset went unseen"; exit 1; \
	else echo "reset-x8-bad: PASS, the missing reset was seen"; fi
