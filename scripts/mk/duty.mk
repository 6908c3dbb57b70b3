# Load enable duty of the slice's register banks at the workload

DUTY_DIR := $(BUILD)/duty
DUTY_SIGNALS ?= scripts/duty/signals.tsv
DUTY_THREADS ?= 3
DUTY_SLICE ?= c2c_tb.dut.u_slice0
DUTY_PLUSARGS ?= +verilator+seed+1 +test=workload +period_ns=0.678
# The slice's sign-off bench hosts it in the eight-slice block
DUTY_DEFINES ?= C2C_TB_TOP8

.PHONY: duty
duty:
	python3 scripts/duty/duty.py --signals $(DUTY_SIGNALS) --files tb/c2c_tb.f \
	  --monitor scripts/duty/c2c_duty_monitor.sv --out $(DUTY_DIR) --threads $(DUTY_THREADS) \
	  --slice $(DUTY_SLICE) --plusargs '$(DUTY_PLUSARGS)' $(foreach name,$(DUTY_DEFINES),--define $(name))

# List the enable banks that synthesis infers, to keep the signal list complete
.PHONY: duty-banks
duty-banks:
	python3 scripts/duty/list_banks.py --out $(DUTY_DIR)/banks --min-width 8
