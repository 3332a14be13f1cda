# ==============================================================================
# views.mk                      Hand-off views of the routed block
# ==============================================================================

EXTRACT_DIR   := $(BUILD)/extract
VIEWS_DIR     := $(BUILD)/views

# Parasitics, netlist and abstract are the layout's; timing models and
# resolved constraints are each grade's, in a folder grade_NNNN.
CORNERS       := SS TT FF
MODES         := func shift
GRADE_FILES    = $(foreach corner,$(CORNERS),$(EXTRACT_DIR)/grade_$(1)/recanati_tr_$(corner).lib \
                   $(foreach mode,$(MODES),$(EXTRACT_DIR)/grade_$(1)/recanati_tr_$(mode)_$(corner).sdc))
EXTRACT_FILES := $(EXTRACT_DIR)/recanati_tr.lef $(EXTRACT_DIR)/recanati_tr.v \
                 $(foreach corner,$(CORNERS),$(EXTRACT_DIR)/recanati_tr_$(corner).spef) \
                 $(foreach grade,$(GRADES),$(call GRADE_FILES,$(grade)))

mode_sdc       = $(if $(filter func,$(1)),constraints/func_$(2).sdc,constraints/$(1).sdc)

EXTRACT_INPUTS := scripts/views.tcl scripts/views_sdc.tcl scripts/pin_table.py $(SHIFT_SDC) \
                  constraints/func_common.sdc $(foreach grade,$(GRADES),constraints/func_$(grade).sdc)
VIEWS_INPUTS   := make/views.mk

# Run named in the manifest and the pin table: the last row of the run table
# that is not an engineering change, whose make names its own run
RUN           ?= $(shell awk -F, 'NF && $$3 !~ /^change/ { run = $$1 } END { print run }' runs/runs.csv)

ABSTRACT_CASE := tests/cases/abstract_bad

# Commit of the checkout, with + when tracked files differ from it
COMMIT        := $(shell git describe --always --dirty=+ 2>/dev/null || echo none)

.PHONY: extract views manifest pin_table pin_check pin_check_case abstract_case power_grades

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
$(KEYS)/extract.key: $(FINAL_DEF) FORCE
	@scripts/keyfile.sh $@ $(KEYS)/final.key $(EXTRACT_INPUTS)

# The power reports are made from the routed layout and this stage's TT
# parasitics, and the views collect them.
$(KEYS)/views.key: $(FINAL_GDS) $(EXTRACT_FILES) power_grades FORCE
	@scripts/keyfile.sh $@ $(KEYS)/gds.key $(KEYS)/extract.key $(foreach grade,$(GRADES),$(KEYS)/power_$(grade).key) \
	  $(VIEWS_INPUTS)

power_grades:
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade power_reports || exit 1; done

# ------------------------------------------------------------------------------
# Parasitics, timing models, netlist and abstract
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, from the functional
# constraints without driving cells, which would be counted into every arc.
# The mode constraints are then written out resolved, a corner and a mode a
# session, and read back in another to compare the worst slacks.
extract: $(EXTRACT_FILES)

$(EXTRACT_FILES) &: $(KEYS)/extract.key
	$(call stage_start,extract)
	rm -rf $(EXTRACT_DIR)
	mkdir -p $(EXTRACT_DIR)
	for corner in $(CORNERS); do \
	  VIEWS_STEP=extract VIEWS_CORNER=$$corner VIEWS_DIR=$(EXTRACT_DIR) FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,scripts/views.tcl,$(EXTRACT_DIR)/views_$$corner.log) || exit 1; \
	done
	$(foreach grade,$(GRADES),$(call grade_views,$(grade)))
	python3 scripts/pin_table.py $(EXTRACT_DIR)/recanati_tr.lef
	$(call stage_end,extract)

# grade_views GRADE: timing models and resolved constraints of one grade
define grade_views
	mkdir -p $(EXTRACT_DIR)/grade_$(1)
	$(call flat_sdc,constraints/func_$(1).sdc) | grep -v '^set_driving_cell' > $(EXTRACT_DIR)/grade_$(1)/recanati_tr_model.sdc
	for corner in $(CORNERS); do \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_DIR=$(EXTRACT_DIR) VIEWS_GRADE=$(1) FINAL_DB=$(FINAL_DB) \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,scripts/views.tcl,$(EXTRACT_DIR)/grade_$(1)/views_$$corner.log) || exit 1; \
	done
	for corner in $(CORNERS); do \
	  for mode in $(MODES); do \
	    for step in write compare; do \
	      VIEWS_STEP=$$step VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	        VIEWS_SDC=$$(test $$mode = func && echo constraints/func_$(1).sdc || echo constraints/$$mode.sdc) \
	        VIEWS_DIR=$(EXTRACT_DIR)/grade_$(1) VIEWS_SPEF=$(EXTRACT_DIR)/recanati_tr_$$corner.spef \
	        FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(call pnr_script,scripts/views_sdc.tcl,$(EXTRACT_DIR)/grade_$(1)/sdc_$${mode}_$${corner}_$$step.log) || exit 1; \
	    done; \
	  done; \
	done

endef

# The case moves VDD to M8 and closes M9, so the abstract check must fail on
# both.
abstract_case: $(EXTRACT_DIR)/recanati_tr.lef
	mkdir -p $(VERIFY)/abstract_case
	sed -f $(ABSTRACT_CASE)/supply.sed $< > $(VERIFY)/abstract_case/recanati_tr.lef
	! python3 scripts/pin_table.py $(VERIFY)/abstract_case/recanati_tr.lef 2> $(VERIFY)/abstract_case/check.log
	grep -q 'supply pin VDD on M8' $(VERIFY)/abstract_case/check.log
	grep -q 'obstruction on M9' $(VERIFY)/abstract_case/check.log

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------
# The folder is filled afresh, so that it holds the views of one layout only.
views: manifest

$(VIEWS_DIR)/recanati_tr.gds: $(KEYS)/views.key
	$(call stage_start,views)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(EXTRACT_DIR)/recanati_tr.lef $(EXTRACT_DIR)/recanati_tr.v $(EXTRACT_DIR)/recanati_tr_*.spef $(VIEWS_DIR)/
	cp $(FINAL_DEF) $(VIEWS_DIR)/recanati_tr.def
	cp $(SCAN_CHAINS) $(VIEWS_DIR)/recanati_tr_chains.txt
	cp $(POWER_DIR)/netlist.v $(VIEWS_DIR)/recanati_tr_sim.v
	$(foreach grade,$(GRADES),$(call grade_copy,$(grade),$(VERIFY_ROOT)/$(call grade_name,$(grade))))
	cp $(FINAL_GDS) $@
	$(call stage_end,views)

# grade_copy GRADE VERIFY: one grade's models, constraints and power reports
define grade_copy
	mkdir -p $(VIEWS_DIR)/grade_$(1)/power
	cp $(EXTRACT_DIR)/grade_$(1)/recanati_tr_*.lib $(VIEWS_DIR)/grade_$(1)/
	cp $(foreach mode,$(MODES),$(EXTRACT_DIR)/grade_$(1)/recanati_tr_$(mode)_*.sdc) $(VIEWS_DIR)/grade_$(1)/
	cp $(2)/power.txt $(VIEWS_DIR)/grade_$(1)/power/power.txt
	for run in $(POWER_RUNS); do \
	  mkdir -p $(VIEWS_DIR)/grade_$(1)/power/$$run && \
	  cp $(2)/power/$$run/power.rpt $(2)/power/$$run/bench_run.txt $(VIEWS_DIR)/grade_$(1)/power/$$run/ && \
	  cp $(2)/power/$$run/window.vcd $(VIEWS_DIR)/grade_$(1)/power/$$run/activity.vcd || exit 1; \
	done

endef

manifest: $(VIEWS_DIR)/recanati_tr.gds
	python3 scripts/views_manifest.py --dir $(VIEWS_DIR) --run $(RUN) --commit $(COMMIT)

# ------------------------------------------------------------------------------
# Pin and supply tables of the integration notes
# ------------------------------------------------------------------------------
PIN_TABLES    := --pins doc/pin_table.rst --supply doc/supply_pins.rst --positions doc/pin_positions.rst
PIN_CASE      := tests/cases/pin_moved

pin_table: $(EXTRACT_DIR)/recanati_tr.lef
	python3 scripts/pin_table.py $< --run $(RUN) $(PIN_TABLES)

# The pins, their order and the supply straps are frozen with the outline,
# so the tables generated from the built LEF must equal the committed ones.
pin_check: $(EXTRACT_DIR)/recanati_tr.lef
	python3 scripts/pin_table.py $< $(PIN_TABLES) --check

# One pin of a bus moved by a track, with the bus still in order, so the
# check must fail on that pin's row alone.
pin_check_case: $(EXTRACT_DIR)/recanati_tr.lef
	mkdir -p $(VERIFY)/pin_case
	sed -f $(PIN_CASE)/move.sed $< > $(VERIFY)/pin_case/recanati_tr.lef
	! cmp -s $< $(VERIFY)/pin_case/recanati_tr.lef
	! python3 scripts/pin_table.py $(VERIFY)/pin_case/recanati_tr.lef $(PIN_TABLES) --check 2> $(VERIFY)/pin_case/check.log
	grep -q "committed 'cfg_wdata\[5\] .*40.956 .*generated 'cfg_wdata\[5\] .*41.004" $(VERIFY)/pin_case/check.log
	test $$(grep -c 'pin_table: FAIL, doc/' $(VERIFY)/pin_case/check.log) -eq 1
