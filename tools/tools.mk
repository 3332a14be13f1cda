# ==============================================================================
# tools.mk                      Tool invocations for synthesis and layout
# ==============================================================================

THREADS       ?= 8

SYNTH_EXE     := /usr/local/bin/gatesyn
PNR_EXE       := /usr/local/bin/laypnr

SYNTH_VT      ?= LVT RVT SLVT
SYNTH_ONLY_CELLS ?=

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# synth_run OUT_DIR [SCRIPT]: synthesize $(RTL_FILES) into OUT_DIR/synth.v, by
# tools/synth.tcl unless SCRIPT is given
define synth_run
	mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_ONLY_CELLS="$(SYNTH_ONLY_CELLS)" SYNTH_KEEP_NETS="$(SYNTH_KEEP_NETS)" \
	$(SYNTH_EXE) $(CURDIR)/$(or $(2),tools/synth.tcl) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The ORFS stages run on the layout tool, so every stage call carries it.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

PNR_RUN        = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# pnr_script SCRIPT LOG: run one own OpenROAD Tcl script in the layout tool
define pnr_script
	$(PNR_RUN) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
include tools/equiv.mk
