# Simulator call of the scan shift run

# Take the file list last, then the chain plusargs. Specify blocks are off,
# because the kit's models give zero path delays anyway.
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_SIM = $(SIM) sim -nospecify --threads 2 --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) -f
