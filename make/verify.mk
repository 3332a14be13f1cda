# ==============================================================================
# verify.mk                     Own verification scripts for sign-off
# ==============================================================================

VERIFY_ROOT   ?= build/verify
VERIFY        ?= $(VERIFY_ROOT)/$(GRADE_NAME)
XCHECK_CASE   := tests/cases/xcheck_unreset
SCAN_CASE     := tests/cases/scan_swapped

# Routed netlist and chain map of the layout
SCAN_NETLIST  ?= $(RESULTS)/6_final.v
SCAN_CHAINS   ?= $(BUILD)/scan/chains.txt

# Routed layout with the typical corner's parasitics
POWER_DEF     ?= $(FINAL_DEF)
POWER_SPEF    ?= $(EXTRACT_DIR)/recanati_tr_TT.spef
POWER_DIR     := $(VERIFY)/power
POWER_FIGURES := $(VERIFY)/power.txt
POWER_RUNS    := workload single idle

# Trial stage after the clock tree and global routing, with placement
# estimates for the parasitics
POWER_GRT_DB      ?= $(RESULTS)/5_1_grt.odb
POWER_GRT_DEF     := $(VERIFY)/power_grt.def
POWER_GRT_DIR     := $(VERIFY)/power_grt
POWER_GRT_FIGURES := $(VERIFY)/power_grt.txt

# Routed layout with its delays at TT
POWER_SDF           := $(VERIFY)/power_timed.sdf
POWER_TIMED_DIR     := $(VERIFY)/power_timed
POWER_TIMED_FIGURES := $(VERIFY)/power_timed.txt

# Folder that holds the bench's rtl/, model/ and tb/
POWER_SOURCES ?= .
POWER_INPUTS  := scripts/power.sh scripts/power.tcl scripts/power_netlist.tcl scripts/sim_models.sh \
                 scripts/cell_models.py scripts/vcd_window.py scripts/power_breakdown.py scripts/power_classes.py \
                 scripts/power_figures.py tools/verify_sim.sh $(GRADE_DESIGN) $(GRADE_SDC) constraints/func_common.sdc signoff/$(GRADE_NAME).limits.toml \
                 $(addprefix $(POWER_SOURCES)/,rtl/rtr_interp_pkg.sv model/rtr_model.sv tb/rtr_readback_pkg.sv \
                   tb/recanati_tr_tb.sv tb/recanati_tr_power_tb.sv)
POWER_GRADE    = POWER_DESIGN=$(GRADE_DESIGN) POWER_SDC=$(GRADE_SDC) POWER_LIMITS=signoff/$(GRADE_NAME).limits.toml \
                 POWER_SOURCES=$(POWER_SOURCES)

# A layout taken from another build has no extract key here, so the content
# of its files keys the power runs instead.
POWER_LAYOUT_KEY = $(if $(wildcard $(KEYS)/extract.key),,$(shell sha256sum $(POWER_DEF) $(POWER_SPEF) | cut -c1-64))

.PHONY: verify xcheck xcheck_netlist xcheck_case xcheck_routed xcheck_routed_case
.PHONY: scan_shift scan_case power power_reports power_grt power_timed store_bench
.PHONY: acquire_bench acquisition_survey acquire_taps_all

verify: xcheck xcheck_netlist xcheck_case scan_shift scan_case power

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
xcheck:
	scripts/xcheck.sh --design $(DESIGN_JSON) $(XCHECK_ARGS) --out $(VERIFY)/xcheck

xcheck_netlist: $(NETLIST)
	scripts/xcheck.sh --netlist $(NETLIST) --out $(VERIFY)/xcheck_netlist

# The patch leaves the lock register without reset, so the check must fail.
xcheck_case:
	rm -rf $(VERIFY)/xcheck_case
	mkdir -p $(VERIFY)/xcheck_case
	cp -r rtl $(VERIFY)/xcheck_case/rtl
	patch -s -p1 -d $(VERIFY)/xcheck_case < $(XCHECK_CASE)/lock_unreset.patch
	! scripts/xcheck.sh --design $(DESIGN_JSON) --rtl $(VERIFY)/xcheck_case/rtl --out $(VERIFY)/xcheck_case/run

# The check on the routed netlist of the layout, once for both grades, and
# its bad case: that netlist with the lock register's data taken from its
# own output, so that it keeps its power-up value through the reset.
XCHECK_ROUTED_DIR = build/signoff/$(LAYOUT_NAME)_layout

xcheck_routed: $(FINAL_DEF)
	scripts/xcheck.sh --netlist $(SCAN_NETLIST) --out $(XCHECK_ROUTED_DIR)/xcheck_routed

xcheck_routed_case: $(FINAL_DEF)
	rm -rf $(XCHECK_ROUTED_DIR)/xcheck_routed_case && mkdir -p $(XCHECK_ROUTED_DIR)/xcheck_routed_case
	python3 $(XCHECK_CASE)/routed_unreset.py $(SCAN_NETLIST) $(XCHECK_ROUTED_DIR)/xcheck_routed_case/6_final.v
	! scripts/xcheck.sh --netlist $(XCHECK_ROUTED_DIR)/xcheck_routed_case/6_final.v \
	  --out $(XCHECK_ROUTED_DIR)/xcheck_routed_case/run > $(XCHECK_ROUTED_DIR)/xcheck_routed_case/run.log 2>&1
	grep 'xcheck: recanati_tr_xcheck_tb FAIL' $(XCHECK_ROUTED_DIR)/xcheck_routed_case/run.log

# ------------------------------------------------------------------------------
# Store bench on the RTL
# ------------------------------------------------------------------------------
# The write buffer cases at the grade's period, which the stated-wait fault
# of the derivative's sign-off runs on a patched copy. Sign-off itself runs
# the bench for coverage and mutants.
store_bench:
	scripts/run_bench.sh --design $(GRADE_DESIGN) --top recanati_tr_store_tb

# ------------------------------------------------------------------------------
# Acquisition bench on the RTL
# ------------------------------------------------------------------------------
# Start phases across one symbol in both reader modes and LOCK_CTRL lowered in
# mid-read, at the grade's period. Sign-off counts the bench for coverage and
# mutants only, so these runs judge it.
ACQUIRE_TOP   := recanati_tr_acquire_tb

acquire_bench:
	scripts/run_bench.sh --design $(GRADE_DESIGN) --top $(ACQUIRE_TOP)

# The same runs with fewer equalizer taps, on a copy whose top and model take
# that number as their default, because the benches leave parameters alone.
# Six taps, the fewest the plan allows, is an own check of every sign-off
# configuration; acquire_taps_all runs every count from 6 to 12 on the
# layout's design list.
ACQUIRE_TAPS_COUNTS := 6 7 8 9 10 11

define acquire_taps_rule
acquire_taps$(1):
	rm -rf $(VERIFY)/acquire_taps$(1) && mkdir -p $(VERIFY)/acquire_taps$(1)
	cp -r rtl model tb scripts signoff $(DESIGN_STEM)*.json $(VERIFY)/acquire_taps$(1)/
	sed -i 's/^  parameter int EQ_TAPS = 12$$$$/  parameter int EQ_TAPS = $(1)/' $(VERIFY)/acquire_taps$(1)/rtl/recanati_tr.sv
	sed -i 's/^  parameter int EQ_TAPS    = 12,$$$$/  parameter int EQ_TAPS    = $(1),/' $(VERIFY)/acquire_taps$(1)/model/rtr_model.sv
	grep -q '^  parameter int EQ_TAPS = $(1)$$$$' $(VERIFY)/acquire_taps$(1)/rtl/recanati_tr.sv
	grep -q '^  parameter int EQ_TAPS    = $(1),$$$$' $(VERIFY)/acquire_taps$(1)/model/rtr_model.sv
	cd $(VERIFY)/acquire_taps$(1) && scripts/run_bench.sh --design $(GRADE_DESIGN) --top $(ACQUIRE_TOP)
endef
$(foreach taps,$(ACQUIRE_TAPS_COUNTS),$(eval $(call acquire_taps_rule,$(taps))))
.PHONY: $(foreach taps,$(ACQUIRE_TAPS_COUNTS),acquire_taps$(taps))

acquire_taps_all: $(foreach taps,$(ACQUIRE_TAPS_COUNTS),acquire_taps$(taps)) acquire_bench

# Acquisition times over 101 start phases and 60 noise seeds in each mode,
# the figures of the specification's acquisition table. The table is taken
# at the 1.1 GHz grade's period, because the period moves the register
# writes against the noise sequence and so changes the noise of each read.
SURVEY_DESIGN := $(call grade_design,1100)

acquisition_survey:
	scripts/run_bench.sh --design $(SURVEY_DESIGN) --top $(ACQUIRE_TOP) window_lowered
	python3 scripts/acquisition_survey.py --bench build/bench/verilator/$(basename $(SURVEY_DESIGN))/$(ACQUIRE_TOP)/obj/bench \
	  --seeds 60 --jobs $(THREADS) \
	  --period $$(python3 -c 'import json; print(json.load(open("$(SURVEY_DESIGN)"))["clocks"][0]["period_ns"])') \
	  --out $(VERIFY)/acquisition_survey.txt

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan_shift: $(FINAL_DEF)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(VERIFY)/scan_shift

# Two elements of chain 3 swapped in the map, so the shift must fail there,
# and a simulator that does not run fails the case too. Then the last
# register of chain 0 is left out of the map, so that the coverage of the
# netlist's scan flops must fail.
scan_case: $(FINAL_DEF)
	mkdir -p $(VERIFY)/scan_case
	awk -f $(SCAN_CASE)/swap.awk $(SCAN_CHAINS) > $(VERIFY)/scan_case/chains_swapped.txt
	! scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(VERIFY)/scan_case/chains_swapped.txt \
	  --out $(VERIFY)/scan_case/run
	grep '^SCAN FAIL chain 3 position' $(VERIFY)/scan_case/run/scan_shift.log
	awk '$$1 == "0" { last = NR } { lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  $(SCAN_CHAINS) > $(VERIFY)/scan_case/chains_short.txt
	! scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(VERIFY)/scan_case/chains_short.txt \
	  --out $(VERIFY)/scan_case/short > $(VERIFY)/scan_case/short.log 2>&1
	grep 'SCAN FAIL map: .* is on no chain' $(VERIFY)/scan_case/short.log

# ------------------------------------------------------------------------------
# Power of the bench windows
# ------------------------------------------------------------------------------
# The figures are written with a verdict line whether or not the ratios hold,
# so the reports reach the views and power judges the ratios on its own.
$(KEYS)/power_$(GRADE).key: $(POWER_DEF) $(POWER_SPEF) FORCE
	@KEY_EXTRA="$(POWER_LAYOUT_KEY)" scripts/keyfile.sh $@ $(wildcard $(KEYS)/extract.key) $(POWER_INPUTS)

power_reports: $(POWER_FIGURES)

$(POWER_FIGURES): $(KEYS)/power_$(GRADE).key
	$(call stage_start,power)
	rm -rf $(POWER_DIR) $@
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER_DIR) POWER_FIGURES=$@ \
	  $(POWER_GRADE) scripts/power.sh || true
	grep -Eq '^POWER (PASS|FAIL)$$' $@
	$(call stage_end,power)

power: $(POWER_FIGURES)
	@cat $(POWER_FIGURES)
	@grep -q '^POWER PASS$$' $(POWER_FIGURES)

# ------------------------------------------------------------------------------
# Power at the trial stage
# ------------------------------------------------------------------------------
# The layout tool writes the database out as DEF for the open tools. A trial
# is compared only with the reference at the same stage, so its ratios are
# reported and the target passes once the figures are written.
power_grt: $(POWER_GRT_DB)
	$(call stage_start,power_grt)
	rm -rf $(POWER_GRT_DIR) $(POWER_GRT_FIGURES) $(POWER_GRT_DEF)
	mkdir -p $(VERIFY)
	POWER_DB=$(POWER_GRT_DB) POWER_DEF=$(POWER_GRT_DEF) \
	  $(call pnr_script,scripts/power_def.tcl,$(VERIFY)/power_grt_def.log)
	POWER_DEF=$(POWER_GRT_DEF) POWER_SPEF= POWER_NETLIST="netlist after global routing" \
	  POWER_DIR=$(POWER_GRT_DIR) POWER_FIGURES=$(POWER_GRT_FIGURES) \
	  $(POWER_GRADE) scripts/power.sh || true
	grep -Eq '^POWER (PASS|FAIL)$$' $(POWER_GRT_FIGURES)
	$(call stage_end,power_grt)
	@cat $(POWER_GRT_FIGURES) $(VERIFY)/power_grt_classes.txt

# ------------------------------------------------------------------------------
# Power with the layout's delays
# ------------------------------------------------------------------------------
# The zero-delay reports of the same layout and grade are the reference of
# the ratio, so they are made first.
power_timed: $(POWER_FIGURES)
	$(call stage_start,power_timed)
	rm -rf $(POWER_TIMED_DIR) $(POWER_TIMED_FIGURES) $(POWER_SDF)
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(GRADE_SDC) POWER_SDF=$(POWER_SDF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,scripts/power_sdf.tcl,$(VERIFY)/power_timed_sdf.log)
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDF=$(POWER_SDF) POWER_REFERENCE=$(POWER_DIR) \
	  POWER_DIR=$(POWER_TIMED_DIR) POWER_FIGURES=$(POWER_TIMED_FIGURES) $(POWER_GRADE) scripts/power.sh || true
	grep -Eq '^POWER (PASS|FAIL)$$' $(POWER_TIMED_FIGURES)
	$(call stage_end,power_timed)
	@cat $(POWER_TIMED_FIGURES) $(VERIFY)/power_timed_classes.txt
	@grep -q '^POWER PASS$$' $(POWER_TIMED_FIGURES)
