# ==============================================================================
# Makefile                      Recanati-TR build targets
# ==============================================================================

TOP           := recanati_tr
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------
# VARIANT selects the layout: base (eight 256x64 SRAMs) or sram128 (four
# 256x128 SRAMs). Each has its own design lists, flow settings, build folder
# and sign-off configurations, and the top module is the same. The SRAM
# master is set here alone, and the flow settings and own scripts read it
# from the environment.
VARIANT       ?= base

ifeq ($(VARIANT),base)
LAYOUT_NAME   := $(TOP)
DESIGN_STEM   := design
FLOW_CONFIG   := flow/config.mk
SRAM_MACRO    := fakeram_256x64
else ifeq ($(VARIANT),sram128)
LAYOUT_NAME   := $(TOP)_sram128
DESIGN_STEM   := design_sram128
FLOW_CONFIG   := flow/config_sram128.mk
SRAM_MACRO    := fakeram_256x128
# The register write decodes stay as nets of their own, so that a metal-only
# change finds each word's write strobe in the layout (floorplan notes,
# section 6.6).
SYNTH_KEEP_NETS := u_regcore.write_loop_ctrl u_regcore.write_lock_ctrl u_regcore.write_lock_thr \
                   u_regcore.write_status u_regcore.lock_loss_clear
# A used spare flop takes the clock leaf that costs its hold paths least
# (eco/spare_change.tcl).
SPARE_LEAF_COST := hold
else
$(error VARIANT must be base or sram128, not $(VARIANT))
endif
export SRAM_MACRO

# Every flow configuration includes the base one, so both are inputs.
FLOW_CONFIGS  := $(sort flow/config.mk $(FLOW_CONFIG))

DESIGN_JSON   := $(DESIGN_STEM).json
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# The layout closes against the 1.2 GHz grade's constraints, and both grades
# read that one layout.
FLOW_SDC      := constraints/func_1200.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/func_common.sdc

# ------------------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------------------
# Each grade has its own sign-off configuration, design list (the bench's
# clock period) and functional constraints. Steps that judge one grade take
# GRADE; the layout, its netlist and parasitics are one for both.
GRADES        := 1100 1200
GRADE         ?= 1200

grade_name    = $(LAYOUT_NAME)$(if $(filter-out 1100,$(1)),_$(1))
grade_design  = $(DESIGN_STEM)$(if $(filter-out 1100,$(1)),_$(1)).json

GRADE_NAME    := $(call grade_name,$(GRADE))
GRADE_TOML    := signoff/$(GRADE_NAME).toml
GRADE_SDC     := constraints/func_$(GRADE).sdc
GRADE_DESIGN  := $(call grade_design,$(GRADE))

# flat_sdc GRADE_SDC: the grade's file with the common body in place of its
# source line, for tools that copy the file away from its folder
flat_sdc = awk '/^source \[file join/ { while ((getline line < "constraints/func_common.sdc") > 0) print line; next } { print }' $(1)

BUILD         ?= build/$(LAYOUT_NAME)
KEYS          := $(BUILD)/keys
SYNTH_DIR     := $(BUILD)/synth
ORFS_WORK     := $(abspath $(BUILD)/orfs)
RESULTS       := $(ORFS_WORK)/results/asap7/$(TOP)/base
PLACE_DIR     := $(BUILD)/place

NETLIST       := $(SYNTH_DIR)/synth.v
FLOORPLAN_CASE := tests/cases/floorplan_bad$(if $(filter sram128,$(VARIANT)),_sram128)
OPENROAD      := openroad -exit -no_init -no_splash -threads $(THREADS)
TIMES         := $(BUILD)/stage_times.txt

stage_start = @mkdir -p $(BUILD) && date +%s > $(BUILD)/$(1).start
stage_end   = @echo "$(1) $$(( $$(date +%s) - $$(cat $(BUILD)/$(1).start) )) s" | tee -a $(TIMES)

# The scan stitch writes its chain map into the build folder.
ORFS = $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
       NETLIST=$(abspath $(NETLIST)) SCAN_CHAIN_MAP=$(abspath $(BUILD))/scan/chains.txt $(ORFS_TOOL_ARGS)

FLOORPLAN_INPUTS := $(FLOW_CONFIGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
                    flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl $(FLOW_SDC_FILES)
PLACE_INPUTS     := $(FLOW_CONFIGS)
REPORT_INPUTS    := scripts/place_report.tcl scripts/place_image.tcl $(FLOW_SDC_FILES)

.DEFAULT_GOAL := all

.PHONY: all synth floorplan place check_floorplan check_floorplan_case check_constraints_case clean_flow FORCE
.PHONY: ci ci-function ci-bench ci-bench-1100 ci-place ci-equiv ci-early ci-early-1100 ci-floorplan signoff signoff-variant signoff-grade

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
# Each stage depends on a key file that changes only with the content of its
# inputs, so an edit that leaves a stage's inputs equal reruns nothing.
$(KEYS)/synth.key: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@KEY_EXTRA="$(TOP) $(SRAM_MACRO) $(SYNTH_VT) $(SYNTH_ONLY_CELLS) $(RTL_FILES)$(if $(SYNTH_KEEP_NETS), keep $(SYNTH_KEEP_NETS))" scripts/keyfile.sh $@ $(RTL_FILES) tools/synth.tcl $(FLOW_SDC_FILES)

$(KEYS)/floorplan.key: $(NETLIST) FORCE
	@scripts/keyfile.sh $@ $(NETLIST) $(FLOORPLAN_INPUTS)

$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/floorplan.key $(PLACE_INPUTS)

$(KEYS)/report.key: $(RESULTS)/3_3_place_gp.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/place.key $(REPORT_INPUTS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(KEYS)/synth.key
	$(call stage_start,synth)
	$(call synth_run,$(SYNTH_DIR))
	$(call stage_end,synth)

# ------------------------------------------------------------------------------
# Floorplan: outline, scan swap, pins, macros, taps, grid
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(call stage_start,floorplan)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	$(call flat_sdc,$(FLOW_SDC)) > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call stage_end,floorplan)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
place: $(PLACE_DIR)/placed.def

$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place.key
	$(call stage_start,place)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_end,place)

$(PLACE_DIR)/placed.def: $(KEYS)/report.key
	$(call stage_start,report)
	mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb PLACE_DIR=$(PLACE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,scripts/place_report.tcl,$(PLACE_DIR)/report.log)
	QT_QPA_PLATFORM=offscreen PLACE_DIR=$(PLACE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/place_image.tcl > $(PLACE_DIR)/image.log 2>&1
	$(call stage_end,report)
	@cat $(PLACE_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
check_floorplan: place
	PLACED_DEF=$(PLACE_DIR)/placed.def FLOW_CONFIG="$(FLOW_CONFIGS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The case breaks the floorplan rules, so the check must fail on it. A crash
# also exits 1, so the summary line must be there as well, and the spare
# cell targets must each be among the misses.
check_floorplan_case:
	mkdir -p $(CI_DIR)
	PLACED_DEF=$(FLOORPLAN_CASE)/placed.def FLOW_CONFIG=$(FLOORPLAN_CASE)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CI_DIR)/floorplan_case.log 2>&1; test $$? -eq 1
	grep -E '^check_floorplan: [0-9]+ misses' $(CI_DIR)/floorplan_case.log
	for target in 'spare islands present' 'spare islands each hold' 'spare inputs all tied' 'spare cells clear' \
	              'spare islands each within two rows' 'spare islands, channel islands in each' 'spare islands within' \
	              'loop, detector and register port registers within'; do \
	  grep "^FAIL  $$target" $(CI_DIR)/floorplan_case.log || exit 1; \
	done

clean_flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_DIR        := build/ci
CI_STEPS      := ci-function ci-bench-1100 ci-place ci-equiv ci-early ci-early-1100 ci-floorplan \
                 ci-sram128-bench ci-sram128-place ci-sram128-equiv ci-sram128-early ci-sram128-floorplan

# SIGNOFF_FLAGS takes --record or --release for a release run.
SIGNOFF_RUN   ?= signoff run $(GRADE_TOML) -j $(THREADS) $(SIGNOFF_FLAGS)
SHIFT_SDC     := constraints/shift.sdc
PLACED_DB     := $(RESULTS)/3_3_place_gp.odb

# Every step runs even after one fails, so that a run reports them all.
# .ci/run counts the lines of steps.txt.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	done
	@echo "==== summary"
	@cat $(CI_DIR)/steps.txt
	@test $$(grep -c ' pass ' $(CI_DIR)/steps.txt) -eq $(words $(CI_STEPS))

# Lock, design, bench, coverage and mutants at 1.2 GHz, and the bench of the
# 1.1 GHz grade at its own period
ci-function:
	mkdir -p $(CI_DIR)
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
	  > $(CI_DIR)/function.log 2>&1; status=$$?; cat $(CI_DIR)/function.log; test $$status -eq 0
	scripts/signoff_verdict.sh $(CI_DIR)/function.log lock design bench coverage mutants

ci-bench-1100:
	$(MAKE) --no-print-directory GRADE=1100 ci-bench

ci-bench:
	mkdir -p $(CI_DIR)
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/ci-bench-$(GRADE) \
	  > $(CI_DIR)/bench_$(GRADE).log 2>&1; status=$$?; cat $(CI_DIR)/bench_$(GRADE).log; test $$status -eq 0
	scripts/signoff_verdict.sh $(CI_DIR)/bench_$(GRADE).log lock design bench

# Placed design in both modes, grid of the floorplan
ci-place: place
	mkdir -p $(CI_DIR)
	PLACED_DB=$(PLACED_DB) PLACE_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,scripts/place_checks.tcl,$(CI_DIR)/place_func.log)
	scripts/scan_log.sh $(CI_DIR)/place_func.log
	grep '^place checks: 0 misses' $(CI_DIR)/place_func.log
	PLACED_DB=$(PLACED_DB) PLACE_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,scripts/place_checks.tcl,$(CI_DIR)/place_shift.log)
	scripts/scan_log.sh $(CI_DIR)/place_shift.log
	grep '^place checks: 0 misses' $(CI_DIR)/place_shift.log
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
	  $(call pnr_script,scripts/grid_check.tcl,$(CI_DIR)/grid.log)
	scripts/scan_log.sh $(CI_DIR)/grid.log
	test $$(grep -c '^pass  power grid' $(CI_DIR)/grid.log) -eq 2

# Placed netlist against the RTL
ci-equiv: place
	PLACED_DB=$(PLACED_DB) NETLIST_DIR=$(PLACE_DIR) \
	  $(call pnr_script,scripts/placed_netlist.tcl,$(PLACE_DIR)/netlist.log)
	$(call equiv_run,$(BUILD)/equiv,$(PLACE_DIR)/placed_noscan.v)

# Constraints and taps on the placed DEF, for each grade
ci-early: place
	mkdir -p $(CI_DIR)
	$(SIGNOFF_RUN) --early $(PLACE_DIR)/placed.def --out build/signoff/ci-early-$(GRADE) \
	  > $(CI_DIR)/early_$(GRADE).log 2>&1; status=$$?; cat $(CI_DIR)/early_$(GRADE).log; test $$status -eq 0
	scripts/signoff_verdict.sh $(CI_DIR)/early_$(GRADE).log lock placement constrained exceptions sdc

ci-early-1100: place
	$(MAKE) --no-print-directory GRADE=1100 ci-early

# Floorplan targets, and the own checks failing on bad inputs
ci-floorplan: check_floorplan check_floorplan_case check_constraints_case

# The case names a port that does not exist and leaves the sequence detector
# outputs without an output delay, so both faults must be reported.
CONSTRAINTS_CASE := tests/cases/place_sdc_bad

check_constraints_case: place
	mkdir -p $(CI_DIR)/sdc_case
	cp $(FLOW_SDC) $(CONSTRAINTS_CASE)/func_common.sdc $(CI_DIR)/sdc_case/
	PLACED_DB=$(PLACED_DB) PLACE_SDC=$(CI_DIR)/sdc_case/$(notdir $(FLOW_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) scripts/place_checks.tcl > $(CI_DIR)/constraints_case.log 2>&1 || true
	grep '^place checks: [1-9][0-9]* misses' $(CI_DIR)/constraints_case.log
	grep '^FAIL  no unconstrained endpoint' $(CI_DIR)/constraints_case.log
	scripts/scan_log.sh $(CI_DIR)/constraints_case.log > $(CI_DIR)/constraints_case.scan; test $$? -eq 1
	grep 'a constraint matched nothing' $(CI_DIR)/constraints_case.scan

# ------------------------------------------------------------------------------
# Back end, own checks, hand-off views and sign-off
# ------------------------------------------------------------------------------
include make/backend.mk
include make/views.mk
include make/verify.mk
include make/eco.mk
include make/metal.mk
include make/equiv_units.mk
include make/release_checks.mk

# The hand-off views: GDS, DEF, LEF, netlists and SPEF for SS, TT and FF, and
# for each grade its Liberty at SS, TT and FF, SDC of each mode and corner and
# the three power reports with their activity, in $(BUILD)/views.
all: views

SIGNOFF_DIR   ?= build/signoff/$(GRADE_NAME)
SIGNOFF_NEEDS ?= place
SIGNOFF_STEPS ?= signoff-full clock_report path_report final_figures spare_report xcheck xcheck_netlist \
                 xcheck_case scan_shift scan_case power abstract_case pin_check pin_check_case \
                 netlist_benches netlist_benches_case acquire_bench acquire_taps6

# Checks of each layout as a whole, once for both grades: the layout against
# its release digests, the router's check of the whole die, the four-state
# check on the routed netlist, the endpoint groups against their floors at
# 833 ps, and the DRC window table's check, which draws three of its seeds
# again.
LAYOUT_STEPS  ?= base_digest route_drc route_drc_case xcheck_routed xcheck_routed_case group_floors group_floors_case \
                 drc_check drc_check_case
LAYOUT_DIR     = build/signoff/$(LAYOUT_NAME)_layout

# Both layouts, and both grades of each, every configuration with every own
# check. Every step runs even after one fails, so that one run lists every
# miss.
VARIANTS      := base sram128
SIGNOFF_NAMES := $(foreach variant,$(VARIANTS),$(foreach grade,$(GRADES), \
                   $(TOP)$(if $(filter-out base,$(variant)),_$(variant))$(if $(filter-out 1100,$(grade)),_$(grade))) \
                   $(TOP)$(if $(filter-out base,$(variant)),_$(variant))_layout)

signoff:
	@status=0; for variant in $(VARIANTS); do \
	  $(MAKE) --no-print-directory VARIANT=$$variant signoff-variant || status=1; \
	done; \
	mkdir -p build/signoff/units && rm -f build/signoff/units/steps.txt; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory equiv_units; then result=pass; else result=FAIL; status=1; fi; \
	echo "units equiv_units $$result $$(( $$(date +%s) - start )) s" | tee build/signoff/units/steps.txt; \
	echo "==== summary of every configuration"; \
	for name in $(SIGNOFF_NAMES) units; do \
	  cat build/signoff/$$name/steps.txt || status=1; \
	done; \
	exit $$status

signoff-variant: views
	@status=0; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; \
	done; \
	mkdir -p $(LAYOUT_DIR) && rm -f $(LAYOUT_DIR)/steps.txt; \
	for step in $(LAYOUT_STEPS); do \
	  echo "==== $(notdir $(LAYOUT_DIR)) $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; \
	  else result=FAIL; status=1; fi; \
	  echo "$(notdir $(LAYOUT_DIR)) $$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/steps.txt; \
	done; \
	exit $$status

signoff-grade:
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(SIGNOFF_DIR)/steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	  echo "==== $(notdir $(SIGNOFF_DIR)) $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	  echo "$(notdir $(SIGNOFF_DIR)) $$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_DIR)/steps.txt; \
	done
	@echo "==== summary"
	@cat $(SIGNOFF_DIR)/steps.txt
	@test $$(grep -c ' pass ' $(SIGNOFF_DIR)/steps.txt) -eq $(words $(SIGNOFF_STEPS))

# The whole sign-off run. OPEN passes here, because every miss it reports is
# on the pending list. The placed DEF is built too, because the floorplan
# fault of the sign-off configuration reads it. The faults run make in a
# copy of the project, which must not inherit this make's variables, and
# make passes those given on its command line in the environment too.
MAKE_VARIABLES := MAKEFLAGS MFLAGS MAKELEVEL VARIANT SRAM_MACRO LAYOUT BUILD DESIGN_JSON GRADE VERIFY VERIFY_ROOT RUN SIGNOFF_DIR SIGNOFF_RUN \
                  SIGNOFF_NEEDS SIGNOFF_STEPS SIGNOFF_FLAGS XCHECK_ARGS POWER_SOURCES THREADS

signoff-full: views $(SIGNOFF_NEEDS)
	env $(addprefix -u ,$(MAKE_VARIABLES)) $(SIGNOFF_RUN) --out $(SIGNOFF_DIR)/run > $(SIGNOFF_DIR)/run.log 2>&1; status=$$?; \
	  tail -60 $(SIGNOFF_DIR)/run.log; test $$status -eq 0
	scripts/signoff_verdict.sh $(SIGNOFF_DIR)/run.log

final_figures: $(FINAL_DEF)
	FINAL_DB=$(FINAL_DB) FIGURES_OUT=$(BUILD)/final_figures.txt \
	  $(call pnr_script,scripts/final_figures.tcl,$(BUILD)/final_figures.log)
	@cat $(BUILD)/final_figures.txt

