# ==============================================================================
# equiv_units.mk                Derivative units proven against release 3.0
# ==============================================================================

EQUIV_UNITS_DIR     ?= build/equiv_units
EQUIV_UNITS_SOURCES ?= .
EQUIV_UNITS_CASE    := tests/cases/unit_changed
RELEASE_30_COMMIT   := 2c28c66

RELEASE_30_DIR      := $(EQUIV_UNITS_DIR)/release_3_0
UNITS_NETLIST       := $(EQUIV_UNITS_DIR)/synth_units/synth.v
UNITS_JOBS          := $(EQUIV_UNITS_DIR)/jobs
UNITS_ROWS          := $(EQUIV_UNITS_DIR)/rows.tsv
UNITS_TABLE         := $(EQUIV_UNITS_DIR)/units.txt

# design_files LIST ROOT: the RTL files of a design list, below ROOT
design_list  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_files = $(if $(filter .,$(2)),$(call design_list,$(1)),$(addprefix $(2)/,$(call design_list,$(1))))

SRAM128_FILES        = $(call design_files,design_sram128.json,$(EQUIV_UNITS_SOURCES))
BASE_FILES           = $(call design_files,design.json,$(EQUIV_UNITS_SOURCES))
RELEASE_30_FILES     = $(call design_files,$(RELEASE_30_DIR)/design.json,$(RELEASE_30_DIR))

comma := ,

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Every module of the derivative but the new store, its SRAM wrapper, the
# loop and the top is proven alone against its text at release 3.0. The loop
# of both layouts takes the acquisition step and the new window end from
# release 3.2, which the acquisition bench covers. Each is found in the
# netlist by one of its instances, and takes that instance's parameters.
# Clock control and the register port are proven with the derivative's new
# inputs held at 0, the value that release 3.0's store drives.
EQUIV_UNITS := rtr_sync rtr_reset_sync rtr_clock_gate rtr_read_ctrl rtr_csa_tree.interp rtr_csa_tree.eq \
               rtr_reader rtr_joint rtr_detector rtr_regport_cfg rtr_clock_ctrl rtr_regport_core

#                          instance                             parameters                  clocks
unit.rtr_sync            := rtr_regport_core/u_req_sync         WIDTH=1                     clk
unit.rtr_reset_sync      := rtr_clock_ctrl/u_core_reset         -                           clk
unit.rtr_clock_gate      := rtr_joint/u_gate_partial            -                           clk
unit.rtr_read_ctrl       := recanati_tr/u_read_ctrl             EQ_TAPS=12                  clk
unit.rtr_csa_tree.interp := rtr_reader/g_interp_tree[0].u_tree  WIDTH=16,ROWS=16,VECTORS=4  -
unit.rtr_csa_tree.eq     := rtr_reader/g_eq_tree[0].u_tree      WIDTH=20,ROWS=60,VECTORS=4  -
unit.rtr_reader          := recanati_tr/u_read_a                EQ_TAPS=12                  clk
unit.rtr_joint           := recanati_tr/u_joint                 -                           clk
unit.rtr_detector        := recanati_tr/u_detector              -                           clk
unit.rtr_regport_cfg     := recanati_tr/u_regport               -                           clk
unit.rtr_clock_ctrl      := recanati_tr/u_clocks                -                           clk_core,clk_cfg
unit.rtr_regport_core    := recanati_tr/u_regcore               -                           clk

held.rtr_clock_ctrl      := store_drain
held.rtr_regport_core    := store_full

# Modules that the derivative adds or changes, and the loop
EQUIV_UNITS_CHANGED := rtr_store rtr_sram128 recanati_tr rtr_loop

unit_field = $(subst $(comma), ,$(filter-out -,$(word $(2),$(unit.$(1)))))

# proof_row JOB MODULE GOLDEN CANDIDATE HELD: the job's line of the table
proof_row = printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' "$(2)" '$(3)' '$(4)' '$(5)' >> $(UNITS_ROWS)

# unit_proof UNIT: the unit's module in the netlist with every unit kept,
# against release 3.0's text. A unit that is not found keeps its row without
# a verdict, so that the table fails it.
define unit_proof
	@echo "equiv_units: $(1)"; \
	module=$$(scripts/netlist_unit.py module $(UNITS_NETLIST) '$(call unit_field,$(1),1)') || module=-; \
	$(call proof_row,$(1),$$module,release 3.0 RTL,derivative with units kept,$(or $(held.$(1)),-)); \
	test "$$module" != - && \
	$(if $(held.$(1)),scripts/netlist_unit.py hold $(UNITS_NETLIST) $$module $(held.$(1)) > $(UNITS_JOBS)/$(1).held.v && ) \
	$(EQUIV_CHECK) $(call equiv_macro_libs,fakeram_256x64 fakeram_256x128) --out $(UNITS_JOBS)/$(1) \
	  --top $(firstword $(subst ., ,$(1))) $(addprefix --param ,$(call unit_field,$(1),2)) \
	  $(addprefix --clock ,$(call unit_field,$(1),3)) $(addprefix --golden ,$(RELEASE_30_FILES)) \
	  --candidate-top $${module}$(if $(held.$(1)),_held) --candidate $(UNITS_NETLIST) \
	  $(if $(held.$(1)),--candidate $(UNITS_JOBS)/$(1).held.v) > $(UNITS_JOBS)/$(1).log 2>&1; \
	tail -1 $(UNITS_JOBS)/$(1).log

endef

# ------------------------------------------------------------------------------
# Whole designs
# ------------------------------------------------------------------------------
# Each layout's netlist, as its synthesis makes it, against its RTL. The
# eight-SRAM layout no longer equals release 3.0, whose loop release 3.2
# changes.
EQUIV_TOPS := recanati_tr.base recanati_tr.sram128

#                           netlist        SRAM
top.recanati_tr.base     := synth_base     fakeram_256x64
top.recanati_tr.sram128  := synth_sram128  fakeram_256x128

golden.recanati_tr.base           = $(BASE_FILES)
golden.recanati_tr.sram128        = $(SRAM128_FILES)
golden_form.recanati_tr.base     := eight-SRAM RTL
golden_form.recanati_tr.sram128  := derivative RTL
candidate_form.recanati_tr.base    := eight SRAMs, flat as laid out
candidate_form.recanati_tr.sram128 := derivative, flat as laid out

# top_proof JOB: the whole netlist of the job against its golden RTL
define top_proof
	@echo "equiv_units: $(1)"; \
	$(call proof_row,$(1),$(TOP),$(golden_form.$(1)),$(candidate_form.$(1)),-); \
	$(EQUIV_CHECK) $(call equiv_macro_libs,$(word 2,$(top.$(1)))) --out $(UNITS_JOBS)/$(1) \
	  --top $(TOP) $(addprefix --golden ,$(golden.$(1))) \
	  --candidate-top $(TOP) --candidate $(EQUIV_UNITS_DIR)/$(word 1,$(top.$(1)))/synth.v \
	  --hints $(EQUIV_UNITS_DIR)/$(word 1,$(top.$(1)))/stages --clock clk_core --clock clk_cfg \
	  > $(UNITS_JOBS)/$(1).log 2>&1; \
	tail -1 $(UNITS_JOBS)/$(1).log

endef

.PHONY: equiv_units equiv_units_sources equiv_units_synth equiv_units_proofs equiv_units_case

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Each step is its own make call, because the release 3.0 file list can be
# read only once its design list has been taken from the commit.
equiv_units:
	rm -rf $(UNITS_JOBS) $(UNITS_ROWS) $(UNITS_TABLE)
	$(MAKE) --no-print-directory equiv_units_sources
	$(MAKE) --no-print-directory equiv_units_synth
	$(MAKE) --no-print-directory equiv_units_proofs
	scripts/equiv_units_table.py $(UNITS_ROWS) $(UNITS_JOBS) $(UNITS_NETLIST) $(UNITS_TABLE) $(EQUIV_UNITS_CHANGED)

# Release 3.0's design list and RTL, from its commit
equiv_units_sources:
	rm -rf $(RELEASE_30_DIR)
	mkdir -p $(RELEASE_30_DIR)
	git show $(RELEASE_30_COMMIT):design.json > $(RELEASE_30_DIR)/design.json
	for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_30_DIR)/design.json); do \
	  mkdir -p $(RELEASE_30_DIR)/$$(dirname $$file) && \
	  git show $(RELEASE_30_COMMIT):$$file > $(RELEASE_30_DIR)/$$file || exit 1; \
	done

# The derivative with every unit kept, the derivative as the layout takes
# it, and release 3.0's configuration at the head
SYNTH_UNITS   := $(EQUIV_UNITS_DIR)/synth_units/synth.v
SYNTH_SRAM128 := $(EQUIV_UNITS_DIR)/synth_sram128/synth.v
SYNTH_BASE    := $(EQUIV_UNITS_DIR)/synth_base/synth.v

equiv_units_synth: $(SYNTH_UNITS) $(SYNTH_SRAM128) $(SYNTH_BASE)

$(SYNTH_UNITS) $(SYNTH_SRAM128): override SRAM_MACRO = fakeram_256x128
$(SYNTH_UNITS) $(SYNTH_SRAM128): override RTL_FILES = $(SRAM128_FILES)
$(SYNTH_BASE): override SRAM_MACRO = fakeram_256x64
$(SYNTH_BASE): override RTL_FILES = $(BASE_FILES)

$(SYNTH_UNITS): FORCE
	rm -rf $(@D)
	$(call synth_run,$(@D),tools/synth_units.tcl)

$(SYNTH_SRAM128) $(SYNTH_BASE): FORCE
	rm -rf $(@D)
	$(call synth_run,$(@D))

# A proof that fails leaves its verdict, and the next one runs.
equiv_units_proofs:
	mkdir -p $(UNITS_JOBS)
	$(foreach unit,$(EQUIV_UNITS),$(call unit_proof,$(unit)))
	$(foreach top,$(EQUIV_TOPS),$(call top_proof,$(top)))

# ------------------------------------------------------------------------------
# Planted change
# ------------------------------------------------------------------------------
# The patch turns one add of the joint sum into a subtract in a copy of the
# RTL, so the joint unit must differ from release 3.0 and the target fail.
equiv_units_case:
	rm -rf $(EQUIV_UNITS_DIR)/case
	mkdir -p $(EQUIV_UNITS_DIR)/case
	cp -r rtl $(EQUIV_UNITS_DIR)/case/rtl
	patch -s -p1 -d $(EQUIV_UNITS_DIR)/case < $(EQUIV_UNITS_CASE)/joint_sum.patch
	! $(MAKE) --no-print-directory equiv_units EQUIV_UNITS_DIR=$(EQUIV_UNITS_DIR)/case/run \
	  EQUIV_UNITS_SOURCES=$(EQUIV_UNITS_DIR)/case > $(EQUIV_UNITS_DIR)/case/run.log 2>&1
	cat $(EQUIV_UNITS_DIR)/case/run/units.txt
	grep -E '^rtr_joint +rtr_joint +.* differs ' $(EQUIV_UNITS_DIR)/case/run/units.txt
	grep '^equiv_units: FAIL' $(EQUIV_UNITS_DIR)/case/run/units.txt
