# Hand-off views of the slice and one block for chip integration

# The block is c2c_top or c2c_top8, each with its own folders
HANDOFF_BLOCK ?= c2c_top
HANDOFF_SUFFIX := $(patsubst c2c_top%,%,$(HANDOFF_BLOCK))
HANDOFF_SLICE_COUNT := $(if $(filter c2c_top8,$(HANDOFF_BLOCK)),8,6)
HANDOFF_DIR := $(BUILD)/handoff$(HANDOFF_SUFFIX)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_SLICE := $(BUILD)/c2c_slice
HANDOFF_TOP := $(BUILD)/$(HANDOFF_BLOCK)
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)
HANDOFF_CORNERS := SS:slow TT:typical FF:fast
HANDOFF_HTREE := flow/top/htree.tcl

# The block's constraints source the common file of both blocks
HANDOFF_SLICE_SDC := $(sort $(wildcard constraints/c2c_slice_*.sdc))
HANDOFF_BLOCK_SDC := $(sort $(wildcard constraints/$(HANDOFF_BLOCK)_*.sdc) constraints/c2c_top_common.sdc)

# Stages of the flow that made the copied files, as stage:NAME:LOG:STAMP:SYNTHESIS-STAMP
HANDOFF_SLICE_FINAL := stage:slice-final:c2c_slice/6_final.log:c2c_slice/6_final.md5:synth/c2c_slice.md5
HANDOFF_TOP_FINAL := stage:top$(HANDOFF_SUFFIX)-final:$(HANDOFF_BLOCK)/7_final.log:$(HANDOFF_BLOCK)/7_final.md5:$\
  synth/$(HANDOFF_BLOCK).md5
handoff_slice_views = stage:slice-final:c2c_slice/views_$(1).log:c2c_slice/views.md5:synth/c2c_slice.md5

# Files copied into the hand-off, as DESTINATION|SOURCE|MADE-BY
HANDOFF_COPIES := \
  c2c_slice/c2c_slice.gds|$(HANDOFF_SLICE)/6_final.gds|$(HANDOFF_SLICE_FINAL) \
  c2c_slice/c2c_slice.lef|$(HANDOFF_SLICE)/c2c_slice.lef|$(HANDOFF_SLICE_FINAL) \
  c2c_slice/c2c_slice.v|$(HANDOFF_SLICE)/6_final.v|$(HANDOFF_SLICE_FINAL) \
  c2c_slice/c2c_slice.spef|$(HANDOFF_SLICE)/6_final.spef|$(HANDOFF_SLICE_FINAL) \
  c2c_slice/c2c_slice_slow.lib|$(HANDOFF_SLICE)/c2c_slice_slow.lib|$(call handoff_slice_views,slow) \
  c2c_slice/c2c_slice_typical.lib|$(HANDOFF_SLICE)/c2c_slice_typical.lib|$(call handoff_slice_views,typical) \
  c2c_slice/c2c_slice_fast.lib|$(HANDOFF_SLICE)/c2c_slice_fast.lib|$(call handoff_slice_views,fast) \
  $(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).gds|$(HANDOFF_TOP)/7_final.gds|$(HANDOFF_TOP_FINAL) \
  $(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).lef|$(HANDOFF_TOP)/$(HANDOFF_BLOCK).lef|$(HANDOFF_TOP_FINAL) \
  $(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).v|$(HANDOFF_TOP)/7_final.v|$(HANDOFF_TOP_FINAL) \
  $(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).spef|$(HANDOFF_TOP)/7_final.spef|$(HANDOFF_TOP_FINAL) \
  $(foreach sdc,$(HANDOFF_SLICE_SDC) $(HANDOFF_BLOCK_SDC),$(sdc)|$(sdc)|repo) \
  $(HANDOFF_BLOCK)/htree.tcl|$(HANDOFF_HTREE)|repo \
  README.rst|scripts/handoff/README.rst|repo

handoff_field = $(word $(2),$(subst |, ,$(1)))

# The block views run one session at a time on two threads
.PHONY: handoff handoff8 handoff-check8 handoff-selftest8
handoff8 handoff-check8 handoff-selftest8:
	@$(MAKE) --no-print-directory $(@:8=) HANDOFF_BLOCK=c2c_top8

handoff: PNR_THREADS := 2
handoff:
	@echo "handoff: from $(BUILD) into $(HANDOFF_DIR), commit $(HANDOFF_COMMIT)"
	@missing=0; for copy in $(foreach copy,$(HANDOFF_COPIES),'$(copy)'); do source=$$(echo "$$copy" | cut -d'|' -f2); \
	  [ -s "$$source" ] || { echo "handoff: FAIL: input $$source is missing or empty"; missing=1; }; done; exit $$missing
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/c2c_slice $(HANDOFF_DIR)/$(HANDOFF_BLOCK) $(HANDOFF_DIR)/constraints
	@date +%s > $(HANDOFF_LOGS)/started

	@echo "handoff: copying the flow's views and the constraints"
	@$(foreach copy,$(HANDOFF_COPIES), \
	  cp $(call handoff_field,$(copy),2) $(HANDOFF_DIR)/$(call handoff_field,$(copy),1) && \
	  echo "$(copy)" | sed "s|$(BUILD)/|build/|" >> $(HANDOFF_LOGS)/entries.txt &&) true

	@echo "handoff: slice budgets from the constraints"
	tclsh scripts/handoff/budgets.tcl constraints $(HANDOFF_DIR)/c2c_slice/c2c_slice_budgets.toml $(HANDOFF_COMMIT) \
	  $(HANDOFF_BLOCK) > $(HANDOFF_LOGS)/budgets.log 2>&1 || { cat $(HANDOFF_LOGS)/budgets.log; exit 1; }
	@echo "c2c_slice/c2c_slice_budgets.toml|constraints/c2c_slice_*.sdc, $(HANDOFF_BLOCK)_*.sdc|handoff:logs/budgets.log" \
	  >> $(HANDOFF_LOGS)/entries.txt

	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: block view at $(corner)"; start=$$(date +%s); \
	  VIEW_TOP=$(HANDOFF_BLOCK) VIEW_SLICE_COUNT=$(HANDOFF_SLICE_COUNT) VIEW_SDC=constraints/$(HANDOFF_BLOCK)_func.sdc \
	  VIEW_TOP_NETLIST=$(HANDOFF_TOP)/7_final.v VIEW_SLICE_NETLIST=$(HANDOFF_SLICE)/6_final.v \
	  VIEW_TOP_SPEF=$(HANDOFF_TOP)/7_final.spef VIEW_SLICE_SPEF=$(HANDOFF_SLICE)/6_final.spef \
	  VIEW_OUTPUT=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_$(lastword $(subst :, ,$(corner))).lib \
	  VIEW_SDC_RECORD=$(HANDOFF_LOGS)/views_$(lastword $(subst :, ,$(corner))).sdc \
	  KIT_CORNER=$(firstword $(subst :, ,$(corner))) PNR_THREADS=2 \
	  $(call pnr_stage,flow/handoff/block_views.tcl,$(HANDOFF_LOGS)/views_$(lastword $(subst :, ,$(corner))).log) \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(lastword $(subst :, ,$(corner))).log; exit 1; }; \
	  grep -E '^views:' $(HANDOFF_LOGS)/views_$(lastword $(subst :, ,$(corner))).log; \
	  echo "handoff: $$(( $$(date +%s) - start )) s"; \
	  echo "$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_$(lastword $(subst :, ,$(corner))).lib|flat block, flow/handoff/block_views.tcl|handoff:logs/views_$(lastword $(subst :, ,$(corner))).log" \
	    >> $(HANDOFF_LOGS)/entries.txt;)

	python3 scripts/handoff/manifest.py write $(HANDOFF_DIR) --build $(BUILD) --entries $(HANDOFF_LOGS)/entries.txt \
	  --notes scripts/handoff/notes.txt --inputs constraints flow/common flow/handoff $(HANDOFF_HTREE) scripts/handoff \
	  scripts/mk/handoff.mk
	@$(MAKE) --no-print-directory handoff-check BUILD=$(BUILD)

# The block's Liberty against flat timing of both levels, the slices read
# at each instance
HANDOFF_VIEWS_CHECK ?= $(if $(wildcard scripts/mk/views.mk),$(MAKE) --no-print-directory check-views \
  BUILD=$(BUILD) VIEWS_DIR=$(HANDOFF_LOGS)/block_views VIEWS_TOP=$(HANDOFF_BLOCK) \
  VIEWS_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).v \
  VIEWS_SPEF=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).spef \
  VIEWS_PART=c2c_slice VIEWS_PART_NETLIST=$(HANDOFF_DIR)/c2c_slice/c2c_slice.v \
  VIEWS_UNBOUND='core_rst_n;phy*_rx_rst_n phy*_tx_rst_n' \
  VIEWS_PART_SPEF=$(HANDOFF_DIR)/c2c_slice/c2c_slice.spef VIEWS_SDC=$(HANDOFF_DIR)/constraints/$(HANDOFF_BLOCK)_func.sdc \
  VIEWS_SLOW=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_slow.lib \
  VIEWS_TYPICAL=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_typical.lib \
  VIEWS_FAST=$(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK)_fast.lib)

# The slice's views against flat timing, on the handed-off files
HANDOFF_SLICE_VIEWS_CHECK ?= $(if $(wildcard scripts/mk/views.mk),$(MAKE) --no-print-directory check-views \
  BUILD=$(BUILD) VIEWS_DIR=$(HANDOFF_LOGS)/slice_views VIEWS_NETLIST=$(HANDOFF_DIR)/c2c_slice/c2c_slice.v \
  VIEWS_SPEF=$(HANDOFF_DIR)/c2c_slice/c2c_slice.spef VIEWS_SDC=$(HANDOFF_DIR)/constraints/c2c_slice_func.sdc \
  VIEWS_SLOW=$(HANDOFF_DIR)/c2c_slice/c2c_slice_slow.lib VIEWS_TYPICAL=$(HANDOFF_DIR)/c2c_slice/c2c_slice_typical.lib \
  VIEWS_FAST=$(HANDOFF_DIR)/c2c_slice/c2c_slice_fast.lib)

# Checks of a written hand-off folder, every one run, any miss failing
.PHONY: handoff-check
handoff-check:
	@status=0; \
	echo "handoff-check: slice GDS against its LEF"; \
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_DIR)/c2c_slice/c2c_slice.gds \
	  $(HANDOFF_DIR)/c2c_slice/c2c_slice.lef c2c_slice || status=1; \
	echo "handoff-check: block GDS against its LEF, with every slice"; \
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).gds \
	  $(HANDOFF_DIR)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).lef $(HANDOFF_BLOCK) --instances c2c_slice=$(HANDOFF_SLICE_COUNT) \
	  || status=1; \
	echo "handoff-check: block views read without a port driving cell"; \
	for view in slow typical fast; do \
	  bash scripts/handoff/check_no_driver.sh $(HANDOFF_LOGS)/views_$$view.sdc || status=1; done; \
	echo "handoff-check: manifest"; \
	python3 scripts/handoff/manifest.py check $(HANDOFF_DIR) || status=1; \
	echo "handoff-check: handed-off constraints and H-tree script as the build read them"; \
	python3 scripts/handoff/check_sources.py --stamp $(HANDOFF_SLICE)/views.md5 $(HANDOFF_SLICE_SDC) || status=1; \
	python3 scripts/handoff/check_sources.py --stamp $(HANDOFF_TOP)/6_route.md5 $(HANDOFF_BLOCK_SDC) \
	  $(HANDOFF_HTREE) || status=1; \
	echo "handoff-check: slice views against flat timing"; \
	$(if $(strip $(HANDOFF_SLICE_VIEWS_CHECK)),$(HANDOFF_SLICE_VIEWS_CHECK) > $(HANDOFF_LOGS)/slice_views.log 2>&1 \
	  && tail -1 $(HANDOFF_LOGS)/slice_views.log \
	  || { grep -m 5 FAIL $(HANDOFF_LOGS)/slice_views.log; tail -2 $(HANDOFF_LOGS)/slice_views.log; status=1; }, \
	  echo "handoff-check: FAIL: the slice views are not compared with flat timing, since check-views" \
	    "(scripts/mk/views.mk) is missing"; status=1); \
	echo "handoff-check: block views against flat timing"; \
	$(if $(strip $(HANDOFF_VIEWS_CHECK)),$(HANDOFF_VIEWS_CHECK) || status=1, \
	  echo "handoff-check: FAIL: the block's Liberty is not compared with flat timing: check-views" \
	    "is missing for the block, whose flat run needs both netlists and each slice's SPEF at its instance"; status=1); \
	if [ -f $(HANDOFF_LOGS)/started ]; then echo "handoff: $$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/started) )) s in all"; fi; \
	if [ $$status = 0 ]; then echo "handoff-check: PASS $(HANDOFF_BLOCK)"; else echo "handoff-check: FAIL $(HANDOFF_BLOCK)"; fi; \
	exit $$status

# Each check on a bad input must fail, with its own message
HANDOFF_SELFTEST := $(BUILD)/handoff$(HANDOFF_SUFFIX)_selftest
HANDOFF_FEWER := $(shell echo $$(( $(HANDOFF_SLICE_COUNT) - 1 )))
handoff_expect_failure = echo "handoff-selftest: $(1)"; \
  if $(3) > $(HANDOFF_SELFTEST)/$(4).log 2>&1; then \
    echo "handoff-selftest: FAIL: $(1) passed on a bad input"; status=1; \
  elif ! grep -qE '$(2)' $(HANDOFF_SELFTEST)/$(4).log; then \
    echo "handoff-selftest: FAIL: $(1) failed, but not with '$(2)', see $(HANDOFF_SELFTEST)/$(4).log"; status=1; \
  else echo "handoff-selftest: pass: $(1) failed as it must"; fi
handoff_expect_pass = echo "handoff-selftest: $(1)"; \
  if $(2) > $(HANDOFF_SELFTEST)/$(3).log 2>&1; then echo "handoff-selftest: pass: $(1) passed"; \
  else echo "handoff-selftest: FAIL: $(1) failed on a good input, see $(HANDOFF_SELFTEST)/$(3).log"; status=1; fi

.PHONY: handoff-selftest
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST); status=0; \
	$(PYTHON_EXE) scripts/handoff/bad_inputs.py $(HANDOFF_SELFTEST) --block $(HANDOFF_BLOCK) \
	  --slices $(HANDOFF_SLICE_COUNT) || exit 1; \
	gds_check="$(PYTHON_EXE) scripts/handoff/check_gds.py"; \
	$(call handoff_expect_pass,GDS check on a matching GDS and LEF,$$gds_check $(HANDOFF_SELFTEST)/good.gds \
	  $(HANDOFF_SELFTEST)/good.lef $(HANDOFF_BLOCK) --instances c2c_slice=$(HANDOFF_SLICE_COUNT),gds_good); \
	$(call handoff_expect_failure,GDS check on a LEF with another SIZE,right edge at,$$gds_check \
	  $(HANDOFF_SELFTEST)/good.gds $(HANDOFF_SELFTEST)/wide.lef $(HANDOFF_BLOCK),gds_size); \
	$(call handoff_expect_failure,GDS check on a LEF with another ORIGIN,left edge at,$$gds_check \
	  $(HANDOFF_SELFTEST)/good.gds $(HANDOFF_SELFTEST)/shifted.lef $(HANDOFF_BLOCK),gds_origin); \
	$(call handoff_expect_failure,GDS check on a GDS with another top cell,top cells are,$$gds_check \
	  $(HANDOFF_SELFTEST)/renamed.gds $(HANDOFF_SELFTEST)/good.lef $(HANDOFF_BLOCK),gds_name); \
	$(call handoff_expect_failure,GDS check on a GDS with a stray second top cell,top cells are,$$gds_check \
	  $(HANDOFF_SELFTEST)/two_tops.gds $(HANDOFF_SELFTEST)/good.lef $(HANDOFF_BLOCK),gds_two_tops); \
	$(call handoff_expect_failure,GDS check on a block missing one slice,$(HANDOFF_FEWER) instances of c2c_slice,$$gds_check \
	  $(HANDOFF_SELFTEST)/one_slice_less.gds $(HANDOFF_SELFTEST)/good.lef $(HANDOFF_BLOCK) \
	  --instances c2c_slice=$(HANDOFF_SLICE_COUNT),gds_slices); \
	$(call handoff_expect_failure,GDS check on a LEF without SIZE,has no SIZE,$$gds_check \
	  $(HANDOFF_SELFTEST)/good.gds $(HANDOFF_SELFTEST)/no_size.lef $(HANDOFF_BLOCK),gds_no_size); \
	$(call handoff_expect_failure,GDS check on a missing GDS,absent.gds is missing,$$gds_check \
	  $(HANDOFF_SELFTEST)/absent.gds $(HANDOFF_SELFTEST)/good.lef $(HANDOFF_BLOCK),gds_absent); \
	$(call handoff_expect_pass,manifest check on a complete folder,python3 scripts/handoff/manifest.py check \
	  $(HANDOFF_SELFTEST)/folder_good,manifest_good); \
	$(call handoff_expect_failure,manifest check with an empty file,is empty,python3 scripts/handoff/manifest.py \
	  check $(HANDOFF_SELFTEST)/folder_empty,manifest_empty); \
	$(call handoff_expect_failure,manifest check with a missing file,is missing,python3 scripts/handoff/manifest.py \
	  check $(HANDOFF_SELFTEST)/folder_missing,manifest_missing); \
	$(call handoff_expect_failure,manifest check with a changed file,does not match,python3 \
	  scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/folder_changed,manifest_changed); \
	$(call handoff_expect_failure,manifest check with an unlisted file,not in the manifest,python3 \
	  scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/folder_unlisted,manifest_unlisted); \
	$(call handoff_expect_failure,manifest check without a manifest,No such file,python3 \
	  scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/folder_none,manifest_none); \
	$(call handoff_expect_failure,driving cell check on constraints with a driving cell,set_driving_cell,bash \
	  scripts/handoff/check_no_driver.sh $(HANDOFF_SELFTEST)/driver.sdc,driver); \
	$(call handoff_expect_failure,driving cell check on a missing file,missing,bash \
	  scripts/handoff/check_no_driver.sh $(HANDOFF_SELFTEST)/absent.sdc,driver_absent); \
	mkdir -p $(HANDOFF_SELFTEST)/constraints; cp constraints/*.sdc $(HANDOFF_SELFTEST)/constraints/; \
	sed -i 's/-max [0-9.]* $$stream_inputs/-max 360 $$stream_inputs/' $(HANDOFF_SELFTEST)/constraints/c2c_slice_common.sdc; \
	if cmp -s constraints/c2c_slice_common.sdc $(HANDOFF_SELFTEST)/constraints/c2c_slice_common.sdc; then \
	  echo "handoff-selftest: FAIL: the edit left the slice constraints unchanged"; status=1; fi; \
	$(call handoff_expect_pass,budgets from unchanged constraints,tclsh scripts/handoff/budgets.tcl constraints \
	  $(HANDOFF_SELFTEST)/budgets_good.toml selftest $(HANDOFF_BLOCK),budgets_good); \
	$(call handoff_expect_failure,budgets with a stream budget below the block's plus the top's share,less than the,tclsh \
	  scripts/handoff/budgets.tcl $(HANDOFF_SELFTEST)/constraints $(HANDOFF_SELFTEST)/budgets.toml selftest \
	  $(HANDOFF_BLOCK),budgets_stream); \
	mkdir -p $(HANDOFF_SELFTEST)/no_block; cp constraints/c2c_slice_*.sdc constraints/c2c_top_common.sdc \
	  $(HANDOFF_SELFTEST)/no_block/; \
	$(call handoff_expect_failure,budgets without the block's constraints,$(HANDOFF_BLOCK)_func.sdc.: no such file,tclsh \
	  scripts/handoff/budgets.tcl $(HANDOFF_SELFTEST)/no_block $(HANDOFF_SELFTEST)/budgets_none.toml selftest \
	  $(HANDOFF_BLOCK),budgets_none); \
	touch -d "$$(git log -1 --format=%cI -- constraints/c2c_slice_common.sdc) - 1 minute" $(HANDOFF_SELFTEST)/early.md5; \
	$(call handoff_expect_failure,source check with a stamp before the last change of the slice constraints,c2c_slice_common.sdc \
	  changed after the stamp,python3 scripts/handoff/check_sources.py --stamp $(HANDOFF_SELFTEST)/early.md5 \
	  constraints/c2c_slice_common.sdc,sources_early); \
	cp constraints/c2c_slice_common.sdc $(HANDOFF_SELFTEST)/untracked.sdc; \
	$(call handoff_expect_failure,source check on an untracked file,is not tracked,python3 scripts/handoff/check_sources.py \
	  --stamp $(HANDOFF_SELFTEST)/early.md5 $(HANDOFF_SELFTEST)/untracked.sdc,sources_untracked); \
	$(call handoff_expect_failure,source check without its stamp,stamp .* is missing,python3 \
	  scripts/handoff/check_sources.py --stamp $(HANDOFF_SELFTEST)/absent.md5 constraints/c2c_slice_common.sdc,sources_absent); \
	$(call handoff_expect_failure,view checks when they are missing,check-views is missing for the block,$(MAKE) \
	  --no-print-directory handoff-check BUILD=$(BUILD) HANDOFF_VIEWS_CHECK= HANDOFF_SLICE_VIEWS_CHECK= \
	  HANDOFF_DIR=$(HANDOFF_SELFTEST)/folder_good,views_missing); \
	if [ $$status = 0 ]; then echo "handoff-selftest: PASS $(HANDOFF_BLOCK)"; else echo "handoff-selftest: FAIL $(HANDOFF_BLOCK)"; fi; \
	exit $$status
