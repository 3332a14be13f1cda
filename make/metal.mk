# ==============================================================================
# metal.mk                      Metal-only change on the spare cells
# ==============================================================================

# A metal-only change set has the form of a functional one (make/eco.mk), and
# keeps its two sign-off configurations in its own folder. Its synthesis may
# use only the masters of the spare cells, and the change stage maps each new
# cell onto a free spare, so that no cell is added, moved or resized.
SPARE_MASTERS := INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
                 AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L \
                 TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L

# Synthesis gives new registers as DFFHQNx1, which the spare scan flops
# (SDFHx1) stand for. The unchanged design keeps its reset synchronizer
# flops, clock gates and SRAMs.
SPARE_FLOP    := DFFHQNx1_ASAP7_75t_L
METAL_KEEP    := DFFASRHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L $(SRAM_MACRO)

# The patched copy is synthesized twice. The released synthesis gives the
# netlist that sign-off proves the changed layout against, because it maps
# the unchanged logic as the released layout does. The synthesis with the
# spare masters alone gives the netlist that the comparison takes the
# changed cones from.
# A released change set keeps its configurations in signoff/, a trial in its
# own folder.
METAL_TOML_DIR := $(if $(filter eco/%,$(ECO_SET)),signoff,$(ECO_SET))

METAL_MAKE = $(ECO_MAKE) ECO_STAGE=metal ECO_TOML_DIR=$(METAL_TOML_DIR) ECO_NEW_NETLIST=$(ECO_BUILD)/spare/synth.v \
             ECO_DIFF_ARGS="--patch --only $(SPARE_MASTERS) $(SPARE_FLOP)$(METAL_DECODES)"

# Where the netlist keeps its write decodes as released nets (a derivative
# synthesis setting), the comparison draws words that set each of them, so
# that a change that uses a decode takes it from the layout.
METAL_DECODES  = $(if $(SYNTH_KEEP_NETS), --decodes $(SYNTH_KEEP_NETS))

# Checks that judge a metal-only change, run for each grade with its own
# out folder. The goals of the limits need checks that are not run here, and
# frozen's figures stand for the change's own.
comma         := ,
METAL_CHECKS  := frozen,equiv,routing,drc,slack,electrical
METAL_TOMLS    = $(foreach grade,$(GRADES),$(METAL_TOML_DIR)/$(call grade_name,$(grade))_$(ECO).toml)

.PHONY: metal metal_named metal-check metal_timing spare_inventory base_digest base_digest_case
.PHONY: metal-signoff drc_windows drc_windows_case

ifneq ($(LAYOUT),eco)

# ------------------------------------------------------------------------------
# From the released checkout
# ------------------------------------------------------------------------------
metal: metal_named base_digest
	$(METAL_MAKE) eco_src
	$(METAL_MAKE) synth gds
	$(METAL_MAKE) metal_timing

metal_named:
	@test -n "$(ECO_SET)" -a -f "$(ECO_SET)/settings.mk" \
	  || { echo "metal: ECO=NAME must name a change set in eco/ or tests/cases/"; exit 1; }
	@for toml in $(METAL_TOMLS); do \
	  test -f $$toml || { echo "metal: the change set has no configuration $$toml"; exit 1; }; \
	done

# The change is made on the released base layers. No routed database is
# committed, so make rebuilds the base and stops here when its DEF or GDS
# differs from the digests of the release record. Each layout has its own.
BASE_DIGESTS_base    := runs/r27_release_3_2.digest
BASE_DIGESTS_sram128 := runs/r27_release_3_2_sram128.digest
BASE_DIGESTS         ?= $(BASE_DIGESTS_$(VARIANT))

base_digest: gds
	python3 scripts/base_digest.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --check $(BASE_DIGESTS)

# A wrong digest must stop make before the change stage.
BASE_DIGEST_CASE := tests/cases/base_digest_bad

base_digest_case: gds
	mkdir -p $(BUILD)/cases
	! $(MAKE) --no-print-directory metal ECO=$(ECO) BASE_DIGESTS=$(BASE_DIGEST_CASE)/release.digest \
	  > $(BUILD)/cases/base_digest.log 2>&1
	grep '^base_digest: def DIFFERS' $(BUILD)/cases/base_digest.log
	grep '^base_digest: the rebuilt base is not the released layout' $(BUILD)/cases/base_digest.log
	! grep -q 'eco_src' $(BUILD)/cases/base_digest.log

# The judging checks of both grades and the scan shift through every chain.
# Every step runs even after one fails, so that one run lists every miss.
# The derivative's folders carry its layout name, so that both layouts'
# checks of one change set can stand side by side.
METAL_CHECK_STEM = $(if $(filter base,$(VARIANT)),$(ECO),$(LAYOUT_NAME)_$(ECO))
METAL_STEPS_FILE = build/signoff/$(METAL_CHECK_STEM)_steps.txt

metal-check: metal_named
	@mkdir -p build/signoff && rm -f $(METAL_STEPS_FILE)
	@for grade in $(GRADES); do \
	  name=$$(test $$grade = 1100 && echo $(LAYOUT_NAME) || echo $(LAYOUT_NAME)_$$grade)_$(ECO); \
	  out=build/signoff/$(METAL_CHECK_STEM)_$$grade; \
	  echo "==== $$name"; \
	  env $(addprefix -u ,$(MAKE_VARIABLES)) signoff run $(METAL_TOML_DIR)/$$name.toml --only $(METAL_CHECKS) \
	    -j $(THREADS) --out $$out > $$out.log 2>&1; \
	  tail -30 $$out.log; \
	  if scripts/signoff_verdict.sh $$out.log $(subst $(comma), ,$(METAL_CHECKS)); then result=pass; else result=FAIL; fi; \
	  echo "$$name checks $$result" | tee -a $(METAL_STEPS_FILE); \
	done
	@if $(METAL_MAKE) scan_shift; then result=pass; else result=FAIL; fi; \
	  echo "$(LAYOUT_NAME)_$(ECO) scan_shift $$result" | tee -a $(METAL_STEPS_FILE)
	@echo "==== summary"
	@cat $(METAL_STEPS_FILE)
	@! grep -q ' FAIL$$' $(METAL_STEPS_FILE)

# ------------------------------------------------------------------------------
# Sign-off of a released change
# ------------------------------------------------------------------------------
# Both grades of the change, each with the whole sign-off run and every own
# check on the changed layout, then the cases of the base check, the enable
# check and the windows check. Every step runs even after one fails. The
# further DRC draws (drc_windows) take about two minutes of the whole machine
# a draw, and a sparse window can need dozens, so they are a target of their
# own, run on the released layout and listed in its run record.
METAL_SIGNOFF_STEPS := signoff-full clock_report path_report final_figures xcheck xcheck_netlist \
                       scan_shift power metal_timing
METAL_SIGNOFF_FILE   = build/signoff/$(LAYOUT_NAME)_$(ECO)_change_steps.txt

metal-signoff: metal
	$(METAL_MAKE) views
	@status=0; for grade in $(GRADES); do \
	  $(METAL_MAKE) GRADE=$$grade SIGNOFF_STEPS="$(METAL_SIGNOFF_STEPS)" signoff-grade || status=1; \
	done; \
	mkdir -p build/signoff && rm -f $(METAL_SIGNOFF_FILE); \
	for step in drc_windows_case base_digest_case metal-enable_case; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ECO=$(ECO) $$step; then result=pass; else result=FAIL; status=1; fi; \
	  echo "$(LAYOUT_NAME)_$(ECO) $$step $$result $$(( $$(date +%s) - start )) s" | tee -a $(METAL_SIGNOFF_FILE); \
	done; \
	exit $$status

# The deck samples the die's windows, so further seeded draws run until
# every window that holds a touched net has been checked. The first draw is
# that of the 1.1 GHz configuration's whole run, and the layout is one for
# both grades. A trial has no whole run, so its first draw is the DRC of
# metal-check at 1.1 GHz. Draws run two at a time, three threads each, beside
# other work, because each starts with a long single-threaded comparison of
# the GDS with the database.
METAL_DEF       = $(ECO_BUILD)/orfs/results/asap7/$(TOP)/base/6_final.def
DRC_FIRST_DRAW  = $(if $(filter eco/%,$(ECO_SET)),build/signoff/$(LAYOUT_NAME)_$(ECO)/run,build/signoff/$(METAL_CHECK_STEM)_1100)
TOUCHED_NETS    = $(ECO_BUILD)/eco/touched_nets.txt
DRC_DRAWS_MAX  := 200
DRC_BATCH      := 2
DRC_JOBS       := 3
DRC_WINDOWS     = build/signoff/$(LAYOUT_NAME)_$(ECO)_drc_windows.txt
DRC_DRAW        = build/signoff/$(LAYOUT_NAME)_$(ECO)_drc_seed

drc_windows: metal_named
	@draws="0=$(DRC_FIRST_DRAW)"; seed=0; \
	while ! python3 scripts/drc_windows.py --def $(METAL_DEF) --base $(FINAL_DEF) --nets $(TOUCHED_NETS) --draws $$draws \
	          -o $(DRC_WINDOWS); do \
	  if [ $$seed -ge $(DRC_DRAWS_MAX) ]; then echo "drc_windows: $(DRC_DRAWS_MAX) draws left windows unchecked"; exit 1; fi; \
	  batch=""; \
	  for count in $$(seq $(DRC_BATCH)); do \
	    seed=$$((seed + 1)); batch="$$batch $$seed"; \
	    env $(addprefix -u ,$(MAKE_VARIABLES)) signoff run $(METAL_TOML_DIR)/$(LAYOUT_NAME)_$(ECO).toml --only drc \
	      --seed $$seed -j $(DRC_JOBS) --out $(DRC_DRAW)$$seed > $(DRC_DRAW)$$seed.log 2>&1 & \
	  done; \
	  echo "==== DRC draws of seeds$$batch"; \
	  wait; \
	  for each in $$batch; do tail -1 $(DRC_DRAW)$$each.log; draws="$$draws $$each=$(DRC_DRAW)$$each"; done; \
	done; \
	cat $(DRC_WINDOWS)

# The windows check must fail where the draws leave a window with a touched
# net unchecked: every routed net of the change's layout, against the first
# draw alone.
drc_windows_case: metal_named
	mkdir -p $(ECO_BUILD)/cases
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } nets && $$1 == "-" { name = $$2 } \
	     nets && /ROUTED/ && name != "" { print name; name = "" }' $(METAL_DEF) \
	  | sed 's/\\//g' > $(ECO_BUILD)/cases/all_nets.txt
	! python3 scripts/drc_windows.py --def $(METAL_DEF) --base $(FINAL_DEF) --nets $(ECO_BUILD)/cases/all_nets.txt \
	  --draws 0=$(DRC_FIRST_DRAW) -o $(ECO_BUILD)/cases/drc_windows.txt > $(ECO_BUILD)/cases/drc_windows.log 2>&1
	grep 'windows with touched nets unchecked' $(ECO_BUILD)/cases/drc_windows.log

# Targets of the second make, such as metal-scan_shift
metal-%: metal_named
	$(METAL_MAKE) $*

# Spares of the released layout by island, for the size of change they carry
spare_inventory: $(FINAL_DEF)
	mkdir -p $(BUILD)/spares
	FINAL_DB=$(FINAL_DB) INVENTORY_OUT=$(BUILD)/spares/inventory.txt INVENTORY_CHANGES="$(CHANGES)" \
	  $(call pnr_script,eco/spare_inventory.tcl,$(BUILD)/spares/inventory.log)
	@cat $(BUILD)/spares/inventory.txt

else ifeq ($(ECO_STAGE),metal)

# ------------------------------------------------------------------------------
# Synthesis with the spare masters alone
# ------------------------------------------------------------------------------
SPARE_SYNTH_DIR := $(BUILD)/spare
SPARE_CELLS     := $(SPARE_MASTERS) $(SPARE_FLOP) $(METAL_KEEP)

$(KEYS)/spare_synth.key: FORCE
	@KEY_EXTRA="$(TOP) LVT $(SPARE_CELLS) $(RTL_FILES)$(if $(SYNTH_KEEP_NETS), keep $(SYNTH_KEEP_NETS))" scripts/keyfile.sh $@ $(RTL_FILES) tools/synth.tcl $(FLOW_SDC_FILES)

$(ECO_NEW_NETLIST): SYNTH_VT := LVT
$(ECO_NEW_NETLIST): SYNTH_ONLY_CELLS := $(SPARE_CELLS)
$(ECO_NEW_NETLIST): $(KEYS)/spare_synth.key
	$(call stage_start,spare_synth)
	$(call synth_run,$(SPARE_SYNTH_DIR))
	$(call stage_end,spare_synth)

# ------------------------------------------------------------------------------
# Change on the spare cells of the routed database
# ------------------------------------------------------------------------------
# The stage maps the change onto free spares, moves their inputs off the tie
# nets, rewires changed register inputs and clock gate enables, clocks and
# stitches the used spare flops, routes the touched nets and leaves fill and
# taps as they are. The comparison then proves that the changed layout holds
# the change, and the inventory counts the spares left. The final stage of
# make/eco.mk writes the DEF, netlist, parasitics and GDS.
$(KEYS)/eco.key: $(ECO_CHANGES) FORCE
	@KEY_EXTRA="$(if $(SPARE_LEAF_COST),leaf $(SPARE_LEAF_COST))" scripts/keyfile.sh $@ $(KEYS)/diff.key $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef \
	  $(RELEASE_BUILD)/scan/chains.txt eco/spare_change.tcl eco/spare_inventory.tcl flow/global_route.tcl \
	  $(FLOW_SDC_FILES) $(ECO_SET)/settings.mk

# spare_change CHANGES OUT_DB OUT_DIR CHAIN_MAP: the stage on one change list
define spare_change
	mkdir -p $(3) $(dir $(4))
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(RELEASE_RESULTS)/6_final.odb ECO_START_SPEF=$(RELEASE_RESULTS)/6_final.spef \
	ECO_CHANGES=$(1) ECO_PREFIX=metal_$(ECO) ECO_START_CHAIN_MAP=$(RELEASE_BUILD)/scan/chains.txt ECO_CHAIN_MAP=$(4) \
	ECO_SDC=$(FLOW_SDC) ECO_ROUTE_SETTINGS=flow/global_route.tcl ECO_OUT=$(3) ECO_OUT_DB=$(2) \
	$(if $(SPARE_LEAF_COST),ECO_LEAF_COST=$(SPARE_LEAF_COST)) \
	  $(call pnr_script,eco/spare_change.tcl,$(3)/spare_change.log)
endef

# change_check CHANGES OUT_DIR: the changed layout's netlist against the
# target, which must leave no change and prove every input that the list names
change_check = python3 scripts/eco_diff.py --old $(2)/changed.v --new $(ECO_NEW_NETLIST) \
	  --lib $(foreach lib,$(ECO_LIBS),"$(lib)") --unused 'spare_*' --rename $(2)/spare_map.txt$(METAL_DECODES) \
	  --check $(1) -o $(2)/changes_left.tcl > $(2)/check.log 2>&1

$(ECO_DB): $(KEYS)/eco.key
	$(call stage_start,eco)
	mkdir -p $(RESULTS)
	cp $(RELEASE_RESULTS)/5_route.sdc $(RELEASE_RESULTS)/6_1_fill.sdc $(RESULTS)/
	$(call spare_change,$(ECO_CHANGES),$@,$(ECO_DIR),$(SCAN_CHAINS))
	grep '^ECO:' $(ECO_DIR)/spare_change.log
	$(call change_check,$(ECO_CHANGES),$(ECO_DIR)) || { cat $(ECO_DIR)/check.log; rm -f $@; exit 1; }
	cat $(ECO_DIR)/check.log
	FINAL_DB=$@ INVENTORY_OUT=$(ECO_DIR)/spares_free.txt INVENTORY_CHANGES= \
	  $(call pnr_script,eco/spare_inventory.tcl,$(ECO_DIR)/spares_free.log)
	cat $(ECO_DIR)/spares_free.txt
	$(call stage_end,eco)

# ------------------------------------------------------------------------------
# Own check on a bad input
# ------------------------------------------------------------------------------
# The change list less its clock gate enable is built in a scratch folder, so
# the comparison with the target must fail on that enable. A list without an
# enable line, or a stage that stops, fails the case as well.
ENABLE_CASE     := tests/cases/metal_enable_dropped
ENABLE_CASE_DIR := $(BUILD)/enable_case

.PHONY: enable_case

enable_case: $(ECO_DB)
	rm -rf $(ENABLE_CASE_DIR)
	mkdir -p $(ENABLE_CASE_DIR)
	grep -q '^eco_enable ' $(ECO_CHANGES)
	awk -f $(ENABLE_CASE)/drop_enable.awk $(ECO_CHANGES) > $(ENABLE_CASE_DIR)/changes.tcl
	! grep -q '^eco_enable ' $(ENABLE_CASE_DIR)/changes.tcl
	$(call spare_change,$(ENABLE_CASE_DIR)/changes.tcl,$(ENABLE_CASE_DIR)/changed.odb,$(ENABLE_CASE_DIR),$(ENABLE_CASE_DIR)/chains.txt)
	! $(call change_check,$(ENABLE_CASE_DIR)/changes.tcl,$(ENABLE_CASE_DIR))
	cat $(ENABLE_CASE_DIR)/check.log
	grep '^eco_diff: CHECK FAIL the changed layout misses' $(ENABLE_CASE_DIR)/check.log
	grep '^eco_diff:   enable .* ENA$$' $(ENABLE_CASE_DIR)/check.log

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------
# Each grade's functional constraints and the shift constraints, at SS and FF,
# a session each, on the final database and its parasitics
METAL_TIMING  := $(foreach grade,$(GRADES),$(foreach corner,SS FF,func_$(grade)_$(corner))) shift_SS shift_FF

metal_timing: $(FINAL_DEF)
	rm -f $(ECO_DIR)/timing.txt
	for run in $(METAL_TIMING); do \
	  mode=$${run%%_*}; corner=$${run##*_}; grade=$$(echo $$run | cut -d_ -f2); \
	  sdc=$$(test $$mode = shift && echo $(SHIFT_SDC) || echo constraints/func_$$grade.sdc); \
	  TIMING_CORNER=$$corner TIMING_SDC=$$sdc TIMING_NAME=$$run TIMING_SPARES=$(ECO_DIR)/spares_used.txt \
	  TIMING_CHANGES=$(ECO_CHANGES) TIMING_CLOCKS=$(ECO_DIR)/clock_leaves.txt \
	  TIMING_OUT=$(ECO_DIR)/timing_$$run.txt FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,eco/spare_timing.tcl,$(ECO_DIR)/timing_$$run.log) || exit 1; \
	  cat $(ECO_DIR)/timing_$$run.txt >> $(ECO_DIR)/timing.txt; \
	done
	@cat $(ECO_DIR)/timing.txt

endif
