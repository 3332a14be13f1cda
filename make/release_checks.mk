# ==============================================================================
# release_checks.mk             DRC coverage, netlist benches, derivative CI
# ==============================================================================

.PHONY: drc_coverage drc_coverage_case route_drc route_drc_case netlist_benches netlist_benches_case
.PHONY: ci-sram128-bench ci-sram128-place ci-sram128-equiv ci-sram128-early ci-sram128-floorplan
.PHONY: ci-grade-bench ci-grade-early

# ------------------------------------------------------------------------------
# DRC window coverage
# ------------------------------------------------------------------------------
# The deck checks a weighted sample of the die's windows on each seed, and
# windows with few wires are drawn rarely. Draws run one at a time, first
# the layout's committed seeds and then further seeds, until every window
# has been checked by a passing draw. Both grades read one layout and one
# draw, so the 1.1 GHz configuration runs them. Release 3.0's wire counts
# need about 260 draws, so the maximum leaves room for an unlucky order.
# Each draw's windows are recorded from its cuts, and the cuts are then
# removed, because a draw leaves about 300 MB.
COVER_SEEDS_base    := runs/drc_seeds_r22.txt
COVER_SEEDS_sram128 := runs/drc_seeds_r24.txt
COVER_SEEDS         := $(COVER_SEEDS_$(VARIANT))
COVER_CONFIG        := signoff/$(call grade_name,1100).toml
COVER_DIR           := build/signoff/drc_coverage/$(LAYOUT_NAME)
COVER_TABLE         := $(COVER_DIR)/windows.txt
COVER_MAX_DRAWS     := 600
COVER_JOBS          := 4
COVER_CASE          := tests/cases/drc_draw_failed

drc_coverage: $(FINAL_GDS)
	mkdir -p $(COVER_DIR)
	env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py --config $(COVER_CONFIG) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --seeds $(COVER_SEEDS) --root $(COVER_DIR) \
	  --max-draws $(COVER_MAX_DRAWS) --jobs $(COVER_JOBS) --prune -o $(COVER_TABLE) --cover $(COVER_DIR)/seeds.txt

# Two bad inputs, each read from the first committed seed's finished draw:
# that draw alone leaves windows unchecked, and the same draw with a report
# whose deck failed must fail the coverage too. The copy links the draw's
# files, so its report is removed before the failed one is written.
drc_coverage_case: $(FINAL_GDS)
	rm -rf $(COVER_DIR)/case && mkdir -p $(COVER_DIR)/case/failed
	grep -v '^#' $(COVER_SEEDS) | awk 'NF { print $$1; exit }' > $(COVER_DIR)/case/first_seed.txt
	! env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py --config $(COVER_CONFIG) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --seeds $(COVER_DIR)/case/first_seed.txt --root $(COVER_DIR) \
	  --max-draws 1 --read-only -o $(COVER_DIR)/case/windows.txt > $(COVER_DIR)/case/short.log 2>&1
	grep 'windows unchecked after 1 draws' $(COVER_DIR)/case/short.log
	seed=$$(cat $(COVER_DIR)/case/first_seed.txt); \
	  cp -rs $(abspath $(COVER_DIR))/seed$$seed $(COVER_DIR)/case/failed/seed$$seed && \
	  rm $(COVER_DIR)/case/failed/seed$$seed/report.json && \
	  sed -f $(COVER_CASE)/fail.sed $(COVER_DIR)/seed$$seed/report.json > $(COVER_DIR)/case/failed/seed$$seed/report.json
	! env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py --config $(COVER_CONFIG) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --seeds $(COVER_DIR)/case/first_seed.txt --root $(COVER_DIR)/case/failed \
	  --max-draws 1 --read-only -o $(COVER_DIR)/case/failed.txt > $(COVER_DIR)/case/failed.log 2>&1
	grep "the draws of seeds $$(cat $(COVER_DIR)/case/first_seed.txt) did not pass" $(COVER_DIR)/case/failed.log

# ------------------------------------------------------------------------------
# Router's check of the whole die
# ------------------------------------------------------------------------------
# Until the draws cover every window, the router's own check of every routed
# shape stands in for the windows that no draw has reached. It knows the
# routing rules of the technology only, not the deck's cell and well rules.
# The case is a report with one spacing marker, which must fail.
ROUTE_DRC_REPORT  = $(ORFS_WORK)/reports/asap7/$(TOP)/base/5_route_drc.rpt
ROUTE_DRC_METRICS = $(ORFS_WORK)/logs/asap7/$(TOP)/base/5_2_route.json
ROUTE_DRC_CASE   := tests/cases/route_drc_marker

route_drc: $(FINAL_DEF)
	python3 scripts/route_drc.py --report $(ROUTE_DRC_REPORT) --metrics $(ROUTE_DRC_METRICS)

route_drc_case: $(FINAL_DEF)
	! python3 scripts/route_drc.py --report $(ROUTE_DRC_CASE)/5_route_drc.rpt --metrics $(ROUTE_DRC_METRICS) \
	  > $(BUILD)/route_drc_case.log 2>&1
	grep 'route_drc: FAIL, 1 markers in the report' $(BUILD)/route_drc_case.log

# ------------------------------------------------------------------------------
# Extra benches on the routed netlist
# ------------------------------------------------------------------------------
# The gating, reader mode and store benches, every run of each, on the
# layout's routed netlist at the grade's period. Sign-off runs these benches
# on the RTL only.
NETLIST_BENCHES     := recanati_tr_gating_tb recanati_tr_mode_tb recanati_tr_store_tb
NETLIST_BENCH_DIR    = $(VERIFY)/netlist_benches
NETLIST_BENCH_CASE  := tests/cases/netlist_gate_open

# The store bench takes the layout's SRAM word width (64 or 128) to know
# whether the store has a write buffer.
SRAM_WIDTH          := $(lastword $(subst x, ,$(SRAM_MACRO)))

netlist_benches: $(FINAL_DEF)
	scripts/netlist_benches.sh --netlist $(RESULTS)/6_final.v --design $(GRADE_DESIGN) \
	  --plusarg +sram_width=$(SRAM_WIDTH) --out $(NETLIST_BENCH_DIR) $(NETLIST_BENCHES)

# Reader B's root gate with its enable tied high, so the gating bench must
# fail on the netlist.
netlist_benches_case: $(FINAL_DEF)
	rm -rf $(NETLIST_BENCH_DIR)_case && mkdir -p $(NETLIST_BENCH_DIR)_case
	awk -f $(NETLIST_BENCH_CASE)/open_gate.awk $(RESULTS)/6_final.v > $(NETLIST_BENCH_DIR)_case/6_final.v
	! scripts/netlist_benches.sh --netlist $(NETLIST_BENCH_DIR)_case/6_final.v --design $(GRADE_DESIGN) \
	  --out $(NETLIST_BENCH_DIR)_case/run recanati_tr_gating_tb > $(NETLIST_BENCH_DIR)_case/run.log 2>&1
	grep 'BENCH FAIL.*reader B root gate passed an edge that it must hold' $(NETLIST_BENCH_DIR)_case/run.log

# ------------------------------------------------------------------------------
# Continuous integration of the derivative
# ------------------------------------------------------------------------------
# Each step runs the base's step in a second make for the derivative, with
# its own log folder.
SRAM128_MAKE = $(MAKE) --no-print-directory VARIANT=sram128 CI_DIR=$(CI_DIR)/sram128

ci-sram128-bench:
	$(SRAM128_MAKE) GRADE=1200 ci-grade-bench

ci-sram128-place:
	$(SRAM128_MAKE) ci-place

ci-sram128-equiv:
	$(SRAM128_MAKE) ci-equiv

ci-sram128-early:
	$(SRAM128_MAKE) GRADE=1200 ci-grade-early
	$(SRAM128_MAKE) GRADE=1100 ci-grade-early

ci-sram128-floorplan:
	$(SRAM128_MAKE) ci-floorplan

# Lock, design and bench of one configuration, with an out folder of its own
ci-grade-bench:
	mkdir -p $(CI_DIR)
	env $(addprefix -u ,$(MAKE_VARIABLES)) $(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/ci-bench-$(GRADE_NAME) \
	  > $(CI_DIR)/bench_$(GRADE_NAME).log 2>&1; status=$$?; cat $(CI_DIR)/bench_$(GRADE_NAME).log; test $$status -eq 0
	scripts/signoff_verdict.sh $(CI_DIR)/bench_$(GRADE_NAME).log lock design bench

# Constraints and taps of one configuration on the placed DEF
ci-grade-early: place
	mkdir -p $(CI_DIR)
	env $(addprefix -u ,$(MAKE_VARIABLES)) $(SIGNOFF_RUN) --early $(PLACE_DIR)/placed.def --out build/signoff/ci-early-$(GRADE_NAME) \
	  > $(CI_DIR)/early_$(GRADE_NAME).log 2>&1; status=$$?; cat $(CI_DIR)/early_$(GRADE_NAME).log; test $$status -eq 0
	scripts/signoff_verdict.sh $(CI_DIR)/early_$(GRADE_NAME).log lock placement constrained exceptions sdc
