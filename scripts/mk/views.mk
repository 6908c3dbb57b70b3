# Slice timing views against flat timing, and placed cells by class

VIEWS_DIR ?= $(BUILD)/views
VIEWS_TOP ?= c2c_slice
VIEWS_NETLIST ?= $(SLICE_DIR)/6_final.v
VIEWS_SPEF ?= $(SLICE_DIR)/6_final.spef
VIEWS_SDC ?= constraints/c2c_slice_func.sdc
VIEWS_SLOW ?= $(SLICE_DIR)/c2c_slice_slow.lib
VIEWS_TYPICAL ?= $(SLICE_DIR)/c2c_slice_typical.lib
VIEWS_FAST ?= $(SLICE_DIR)/c2c_slice_fast.lib
# The views end an output arc at the last cell before the pin and leave
# out the wire from it to the pin. With the output buffers and the hop
# registers beside their pins that wire took up to 6.7 ps at SS (route-7),
# which the top's repair margins of 20 ps for setup and 15 ps for hold
# cover. Input arcs agree to 0.01 ps.
VIEWS_TOLERANCE ?= 8
VIEWS_LOAD ?= 5

# Flat port timing at one corner: $(call views_flat,CORNER,FIGURES)
VIEWS_PART ?=
VIEWS_PART_NETLIST ?=
VIEWS_PART_SPEF ?=
# The slice bounds its reset inputs without clock latency, as the blocks
# do, and its views hold the synchronizers' recovery checks in their place
VIEWS_UNBOUND ?= core_rst_n;phy_rx_rst_n phy_tx_rst_n
views_flat = KIT_CORNER=$(1) PNR_THREADS=2 VIEWS_TOP=$(VIEWS_TOP) VIEWS_NETLIST=$(VIEWS_NETLIST) \
  VIEWS_UNBOUND='$(VIEWS_UNBOUND)' \
  VIEWS_PART=$(VIEWS_PART) VIEWS_PART_NETLIST=$(VIEWS_PART_NETLIST) VIEWS_PART_SPEF=$(VIEWS_PART_SPEF) \
  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_LOAD=$(VIEWS_LOAD) VIEWS_FLAT=$(2) \
  $(PNR) -no_splash -threads 2 -exit scripts/check_views.tcl > $(2:.txt=.log) 2>&1

VIEWS_PENDING ?= tb/pending
views_compare = python3 scripts/check_views.py $(1) $(2) --corner $(3) --tolerance $(VIEWS_TOLERANCE) --load $(VIEWS_LOAD) \
  --pending $(VIEWS_PENDING) $(4)

# Each view at its own corner: slow at SS, typical at TT, fast at FF
VIEWS_CORNERS := SS:$(VIEWS_SLOW) TT:$(VIEWS_TYPICAL) FF:$(VIEWS_FAST)

.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS_DIR); status=0; \
	$(foreach pair,$(VIEWS_CORNERS), \
	  corner=$(firstword $(subst :, ,$(pair))); view=$(lastword $(subst :, ,$(pair))); \
	  echo "check-views: flat timing at $$corner"; \
	  if $(call views_flat,$$corner,$(VIEWS_DIR)/flat_$$corner.txt); then \
	    grep -h '^check-views:' $(VIEWS_DIR)/flat_$$corner.log; \
	    $(call views_compare,$$view,$(VIEWS_DIR)/flat_$$corner.txt,$$corner) | tee $(VIEWS_DIR)/compare_$$corner.txt || status=1; \
	  else \
	    grep -h '^check-views:' $(VIEWS_DIR)/flat_$$corner.log; \
	    echo "check-views: FAIL: flat timing at $$corner stopped, see $(VIEWS_DIR)/flat_$$corner.log"; status=1; \
	  fi;) \
	exit $$status

# The comparer on doctored copies of the fast view and its flat figures. The
# flat figures come from one run at FF.
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
views_expect_failure = echo "check-views-selftest: $(1)"; \
  if $(3) > $(VIEWS_SELFTEST)/$(4).log 2>&1; then \
    echo "check-views-selftest: FAIL: $(1) passed"; status=1; \
  elif ! grep -qF -- '$(2)' $(VIEWS_SELFTEST)/$(4).log; then \
    echo "check-views-selftest: FAIL: $(1) failed, but not with '$(2)', see $(VIEWS_SELFTEST)/$(4).log"; status=1; \
  else echo "check-views-selftest: pass: $(1) failed as it must"; fi

.PHONY: check-views-selftest
check-views-selftest:
	@mkdir -p $(VIEWS_SELFTEST); status=0; \
	echo "check-views-selftest: flat timing at FF"; \
	$(call views_flat,FF,$(VIEWS_SELFTEST)/flat_FF.txt) || { echo "check-views-selftest: FAIL: flat timing at FF stopped"; exit 1; }; \
	$(call views_compare,$(VIEWS_FAST),$(VIEWS_SELFTEST)/flat_FF.txt,FF,--all) > $(VIEWS_SELFTEST)/original.log 2>&1; \
	if grep -qF 'tx_data[0]: hold rise' $(VIEWS_SELFTEST)/original.log; then \
	  echo "check-views-selftest: FAIL: the original view already misses on tx_data[0] hold"; status=1; fi; \
	awk '/pin\("tx_data\[0\]"\)/ { inside = 1 } inside && !done && /hold_rising/ { hold = 1 } \
	  hold && !done && /values\("/ { sub(/values\("/, "values(\"1"); done = 1 } { print }' \
	  $(VIEWS_FAST) > $(VIEWS_SELFTEST)/hold_plus_100.lib; \
	if cmp -s $(VIEWS_FAST) $(VIEWS_SELFTEST)/hold_plus_100.lib; then \
	  echo "check-views-selftest: FAIL: the edit left the view unchanged"; status=1; fi; \
	$(call views_expect_failure,a view with tx_data[0] hold raised by 100 ps,tx_data[0]: hold rise from core_clk,$(call \
	  views_compare,$(VIEWS_SELFTEST)/hold_plus_100.lib,$(VIEWS_SELFTEST)/flat_FF.txt,FF,--all),hold_plus_100); \
	grep -v '^input tx_valid ' $(VIEWS_SELFTEST)/flat_FF.txt > $(VIEWS_SELFTEST)/flat_no_valid.txt; \
	$(call views_expect_failure,flat figures without tx_valid,tx_valid: view has a setup,$(call \
	  views_compare,$(VIEWS_FAST),$(VIEWS_SELFTEST)/flat_no_valid.txt,FF,--all),no_valid); \
	sed '/^end$$/d' $(VIEWS_SELFTEST)/flat_FF.txt > $(VIEWS_SELFTEST)/flat_cut.txt; \
	$(call views_expect_failure,flat figures cut short,the flat run did not finish,$(call \
	  views_compare,$(VIEWS_FAST),$(VIEWS_SELFTEST)/flat_cut.txt,FF),flat_cut); \
	head -c 200000 $(VIEWS_FAST) > $(VIEWS_SELFTEST)/view_cut.lib; \
	$(call views_expect_failure,a view cut short,cannot read,$(call \
	  views_compare,$(VIEWS_SELFTEST)/view_cut.lib,$(VIEWS_SELFTEST)/flat_FF.txt,FF),view_cut); \
	$(call views_expect_failure,a missing view,cannot read,$(call \
	  views_compare,$(VIEWS_SELFTEST)/none.lib,$(VIEWS_SELFTEST)/flat_FF.txt,FF),view_missing); \
	$(call views_expect_failure,flat timing on a missing SPEF,input $(VIEWS_SELFTEST)/none.spef is missing,KIT_CORNER=FF \
	  PNR_THREADS=2 VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SELFTEST)/none.spef VIEWS_FLAT=$(VIEWS_SELFTEST)/none.txt \
	  $(PNR) -no_splash -threads 2 -exit scripts/check_views.tcl,spef_missing); \
	exit $$status

# Placed cells of the routed slice and block
CELL_SLICE_DEF ?= $(SLICE_DIR)/6_final.def
CELL_TOP_DEF ?= $(BUILD)/c2c_top/7_final.def
CELL_SLICES ?= 6
CELL_CLASSES = python3 scripts/cell_classes.py --slices $(CELL_SLICES) --slice $(1) --top $(2)

.PHONY: cell-classes
cell-classes:
	@$(call CELL_CLASSES,$(CELL_SLICE_DEF),$(CELL_TOP_DEF))

# The eight-slice block, its self-test inputs under build/views8
CELL8 := CELL_TOP_DEF=$(BUILD)/c2c_top8/7_final.def CELL_SLICES=8 VIEWS_DIR=$(BUILD)/views8

.PHONY: cell-classes8 cell-classes8-selftest
cell-classes8:
	@$(MAKE) --no-print-directory cell-classes $(CELL8)

cell-classes8-selftest:
	@$(MAKE) --no-print-directory cell-classes-selftest $(CELL8)

CELL_SELFTEST := $(VIEWS_DIR)/cell_selftest
.PHONY: cell-classes-selftest
cell-classes-selftest:
	@mkdir -p $(CELL_SELFTEST) $(VIEWS_SELFTEST); status=0; \
	$(call views_expect_failure,a missing top DEF,No such file,$(call \
	  CELL_CLASSES,$(CELL_SLICE_DEF),$(CELL_SELFTEST)/none.def),cell_missing); \
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" { $$3 = ""; done = 1 } { print }' \
	  $(CELL_TOP_DEF) > $(CELL_SELFTEST)/no_master.def; \
	$(call views_expect_failure,a top DEF with a component lacking its master,cannot be read,$(call \
	  CELL_CLASSES,$(CELL_SLICE_DEF),$(CELL_SELFTEST)/no_master.def),cell_no_master); \
	sed '/^END COMPONENTS/d' $(CELL_SLICE_DEF) > $(CELL_SELFTEST)/no_end.def; \
	$(call views_expect_failure,a slice DEF without the end of its components,no COMPONENTS section,$(call \
	  CELL_CLASSES,$(CELL_SELFTEST)/no_end.def,$(CELL_TOP_DEF)),cell_no_end); \
	sed 's/ c2c_slice + / c2c_slice_copy + /' $(CELL_TOP_DEF) > $(CELL_SELFTEST)/no_slices.def; \
	$(call views_expect_failure,a top DEF whose slices have another master,holds 0 instances,$(call \
	  CELL_CLASSES,$(CELL_SLICE_DEF),$(CELL_SELFTEST)/no_slices.def),cell_no_slices); \
	sed 's/ u_slice0 c2c_slice + / u_slice0 c2c_slice_copy + /' $(CELL_TOP_DEF) > $(CELL_SELFTEST)/one_slice_less.def; \
	$(call views_expect_failure,a top DEF with one slice fewer,holds $(shell echo $$(( $(CELL_SLICES) - 1 ))) instances,$(call \
	  CELL_CLASSES,$(CELL_SLICE_DEF),$(CELL_SELFTEST)/one_slice_less.def),cell_one_slice_less); \
	exit $$status
