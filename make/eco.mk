# ==============================================================================
# eco.mk                        Functional change on the routed layout
# ==============================================================================

# A change set is a folder eco/NAME with its patches (rtl, model, tb and the
# design lists, for patch -p1) and settings.mk, beside a sign-off
# configuration for each grade, signoff/recanati_tr_NAME.toml and
# signoff/recanati_tr_1200_NAME.toml. make eco ECO=NAME builds it. A trial
# change set, which is never released, is kept in tests/cases/NAME instead.
ECO           ?=
ECO_BUILD     := build/$(LAYOUT_NAME)_$(ECO)
ECO_SRC       := $(ECO_BUILD)/src
ECO_SET       := $(if $(ECO),$(firstword $(wildcard eco/$(ECO) tests/cases/$(ECO))))
ECO_PATCHES   := $(if $(ECO_SET),$(wildcard $(ECO_SET)/*.patch))
ECO_TOML_DIR  ?= signoff
ECO_TOMLS      = $(foreach grade,$(GRADES),$(ECO_TOML_DIR)/$(call grade_name,$(grade))_$(ECO).toml)

# settings.mk gives ECO_RUN, the run of the change. A functional change
# also gives ECO_CLOCK_ROOT and ECO_CLOCK_LEAVES, the clock gate and the leaf
# nets that the new registers hang on; a metal-only change finds each used
# flop's clock in the target netlist.
ifneq ($(ECO_SET),)
-include $(ECO_SET)/settings.mk
endif

# The released layout that the change starts from, built by this Makefile
RELEASE_BUILD := build/$(LAYOUT_NAME)
RELEASE_RESULTS := $(abspath $(RELEASE_BUILD))/orfs/results/asap7/$(TOP)/base

# A second make on the change's build folder, with the patched copy as its
# design and its own sign-off configuration
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT=eco BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/$(DESIGN_STEM).json \
           VERIFY_ROOT=$(ECO_BUILD)/verify RUN=$(ECO_RUN) SIGNOFF_NEEDS= \
           SIGNOFF_STEPS="$(ECO_SIGNOFF_STEPS)" XCHECK_ARGS="--rtl $(ECO_SRC)/rtl" POWER_SOURCES=$(ECO_SRC)

ECO_SIGNOFF_STEPS := signoff-full clock_report path_report final_figures xcheck xcheck_netlist scan_shift power

.PHONY: eco eco_named eco_src eco-signoff ci-eco

ifneq ($(LAYOUT),eco)

# ------------------------------------------------------------------------------
# From the released checkout
# ------------------------------------------------------------------------------
# The copy is made first, in a make of its own, because the second make
# reads the copy's design list when it starts.
eco: eco_named gds
	$(ECO_MAKE) eco_src
	$(ECO_MAKE) views

eco_named:
	@test -n "$(ECO_SET)" -a -f "$(ECO_SET)/settings.mk" \
	  || { echo "eco: ECO=NAME must name a change set in eco/ or tests/cases/"; exit 1; }
	@for toml in $(ECO_TOMLS); do \
	  test -f $$toml || { echo "eco: the change set has no configuration $$toml"; exit 1; }; \
	done

eco_src: eco_named
	$(ECO_MAKE) eco_src

eco-signoff: eco
	status=0; for grade in $(GRADES); do $(ECO_MAKE) GRADE=$$grade signoff-grade || status=1; done; exit $$status

# Lock, design and bench of the change's configuration
ci-eco: eco_named
	$(ECO_MAKE) eco_src
	mkdir -p $(CI_DIR)
	for toml in $(ECO_TOMLS); do \
	  name=$$(basename $$toml .toml); \
	  signoff run $$toml -j $(THREADS) --only lock,design,bench --out build/signoff/ci-$$name \
	    > $(CI_DIR)/$$name.log 2>&1; status=$$?; cat $(CI_DIR)/$$name.log; test $$status -eq 0 || exit 1; \
	  scripts/signoff_verdict.sh $(CI_DIR)/$$name.log lock design bench || exit 1; \
	done

# Targets of the second make, for the sign-off faults
eco-%: eco_named
	$(ECO_MAKE) $*

else

# Each grade signs the change off against its own configuration.
GRADE_TOML    := $(ECO_TOML_DIR)/$(GRADE_NAME)_$(ECO).toml
SIGNOFF_DIR   := build/signoff/$(GRADE_NAME)_$(ECO)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/, model/, tb/ and the design list stay as released. The change is
# applied to a copy of them, which the sign-off configuration of the change
# names.
$(KEYS)/src.key: FORCE
	@scripts/keyfile.sh $@ $(ECO_PATCHES) $(ECO_SET)/settings.mk design*.json $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv)

eco_src: $(ECO_SRC)/$(DESIGN_STEM).json

$(ECO_SRC)/$(DESIGN_STEM).json: $(KEYS)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design*.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

# ------------------------------------------------------------------------------
# Netlist comparison
# ------------------------------------------------------------------------------
ECO_DIR       := $(BUILD)/eco
ECO_CHANGES   := $(ECO_DIR)/changes.tcl
ECO_LIBS      := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# The unused spare flops of the released layout are on neither side of the
# change. A metal-only change compares a netlist of its own
# (ECO_NEW_NETLIST), and ECO_DIFF_ARGS narrows the cells it may hold.
ECO_NEW_NETLIST ?= $(NETLIST)
ECO_DIFF_ARGS ?=

$(KEYS)/diff.key: $(ECO_NEW_NETLIST) FORCE
	@KEY_EXTRA="$(ECO_DIFF_ARGS)" scripts/keyfile.sh $@ $(ECO_NEW_NETLIST) $(RELEASE_RESULTS)/6_final.v scripts/eco_diff.py

$(ECO_CHANGES): $(KEYS)/diff.key
	$(call stage_start,diff)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_diff.py --old $(RELEASE_RESULTS)/6_final.v --new $(ECO_NEW_NETLIST) \
	  --lib $(foreach lib,$(ECO_LIBS),"$(lib)") --unused 'spare_*' $(ECO_DIFF_ARGS) -o $@ > $(ECO_DIR)/diff.log \
	  || { cat $(ECO_DIR)/diff.log; rm -f $@; exit 1; }
	cat $(ECO_DIR)/diff.log
	$(call stage_end,diff)

# ------------------------------------------------------------------------------
# Change on the routed database
# ------------------------------------------------------------------------------
# The stage adds and connects the changed logic, places it in free sites,
# clocks and stitches the new flops, repairs the paths through it, routes the
# touched nets and fills. The hold margin is the flow's.
ECO_DB        := $(RESULTS)/6_1_fill.odb
ECO_FILL      := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                   $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# A metal-only change has its own stage (make/metal.mk).
ifneq ($(ECO_STAGE),metal)
$(KEYS)/eco.key: $(ECO_CHANGES) FORCE
	@scripts/keyfile.sh $@ $(KEYS)/diff.key $(RELEASE_RESULTS)/6_final.odb $(RELEASE_BUILD)/scan/chains.txt \
	  eco/eco_layout.tcl flow/global_route.tcl $(FLOW_SDC_FILES)

$(ECO_DB): $(KEYS)/eco.key
	$(call stage_start,eco)
	mkdir -p $(RESULTS) $(BUILD)/scan
	cp $(RELEASE_RESULTS)/5_route.sdc $(RELEASE_RESULTS)/6_1_fill.sdc $(RESULTS)/
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_START_DB=$(RELEASE_RESULTS)/6_final.odb ECO_CHANGES=$(ECO_CHANGES) \
	ECO_PREFIX=eco_$(ECO) ECO_CLOCK_ROOT=$(ECO_CLOCK_ROOT) ECO_CLOCK_LEAVES='$(ECO_CLOCK_LEAVES)' \
	ECO_START_CHAIN_MAP=$(RELEASE_BUILD)/scan/chains.txt ECO_CHAIN_MAP=$(SCAN_CHAINS) \
	ECO_SDC=$(FLOW_SDC) ECO_ROUTE_SETTINGS=flow/global_route.tcl \
	ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=15 ECO_FILL_CELLS="$(ECO_FILL)" ECO_OUT=$(ECO_DIR) ECO_OUT_DB=$@ \
	  $(call pnr_script,eco/eco_layout.tcl,$(ECO_DIR)/eco.log)
	grep '^ECO:' $(ECO_DIR)/eco.log
	$(call stage_end,eco)
endif

# ------------------------------------------------------------------------------
# Final database, DEF and GDS of the change
# ------------------------------------------------------------------------------
# The GDS stage is the released flow's (make/backend.mk).
$(KEYS)/final.key: $(ECO_DB) FORCE
	@scripts/keyfile.sh $@ $(KEYS)/eco.key $(FINAL_INPUTS)

$(FINAL_DEF): $(KEYS)/final.key
	$(call stage_start,final)
	$(ORFS) do-6_final.sdc do-6_report
	$(call stage_end,final)

endif
