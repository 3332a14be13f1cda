# ==============================================================================
# release_checks.mk             DRC coverage, netlist benches, derivative CI
# ==============================================================================

.PHONY: drc_copy drc_draws drc_model drc_check drc_recheck_all drc_check_case route_drc route_drc_case netlist_benches netlist_benches_case
.PHONY: ci-sram128-bench ci-sram128-place ci-sram128-equiv ci-sram128-early ci-sram128-floorplan
.PHONY: ci-grade-bench ci-grade-early

# ------------------------------------------------------------------------------
# DRC windows
# ------------------------------------------------------------------------------
# Sign-off's deck checks 36 of the die's 176 windows a seed, weighted by the
# windows' signal wires, so covering every window takes hundreds of draws.
# Each layout keeps a committed table of every window, the seeds whose
# passing draws checked it, each draw and the digests of the GDS and DEF
# that the draws read (scripts/drc_coverage.py writes it after every draw).
#
#   drc_draws        more draws into the table, several in flight, on a
#                    read-only copy of the layout whose digests must equal
#                    the layout's release digests; a long campaign
#   drc_check        the release check: this build's layout has the table's
#                    digests, three of the table's seeds drawn again give
#                    the table's windows and verdicts, no draw failed, and
#                    every window is checked
#   drc_recheck_all  every covering seed of the table drawn again
#   drc_model        the windows that the model of the draws expects
#   drc_check_case   the check and the campaign seen failing on bad inputs
DRC_RUN_base        := r27
DRC_RUN_sram128     := r27_sram128
DRC_RUN             := $(DRC_RUN_$(VARIANT))
DRC_TABLE           := runs/drc_windows_$(DRC_RUN).txt
DRC_EXPECT_base     := runs/r27_release_3_2.digest
DRC_EXPECT_sram128  := runs/r27_release_3_2_sram128.digest
DRC_EXPECT          := $(DRC_EXPECT_$(VARIANT))
# The 90th percentile of the draws needed to cover every window, from the
# windows' wire weights of each layout (run r24's model).
DRC_MAX_base        := 390
DRC_MAX_sram128     := 470
DRC_MAX             := $(DRC_MAX_$(VARIANT))
DRC_CONFIG          := signoff/$(call grade_name,1100).toml
DRC_HOME            := build/drc/$(LAYOUT_NAME)
DRC_COPY            := $(DRC_HOME)/copy
DRC_COPY_RESULTS    := $(DRC_COPY)/orfs/results/asap7/$(TOP)/base
DRC_PARALLEL        ?= 3
DRC_THREADS         ?= 4
DRC_COUNT           ?= 0
DRC_CHECK_DIR        = $(LAYOUT_DIR)/drc_check
DRC_CASE            := tests/cases/drc_draw_failed
DRC_ARGS             = --config $(DRC_CONFIG) --layout $(LAYOUT_NAME) --table $(DRC_TABLE)

# The copy holds the files that the configuration names, made read-only,
# and is made only from a layout equal to the release digests.
drc_copy: $(FINAL_GDS)
	python3 scripts/base_digest.py --def $(FINAL_DEF) --gds $(FINAL_GDS) --check $(DRC_EXPECT)
	if [ -d $(DRC_COPY) ]; then chmod -R u+w $(DRC_COPY); rm -rf $(DRC_COPY); fi
	mkdir -p $(DRC_COPY_RESULTS) $(DRC_COPY)/synth
	cp $(FINAL_DEF) $(FINAL_GDS) $(DRC_COPY_RESULTS)/
	cp $(NETLIST) $(DRC_COPY)/synth/synth.v
	chmod -R a-w $(DRC_COPY)
	python3 scripts/base_digest.py --def $(DRC_COPY_RESULTS)/6_final.def --gds $(DRC_COPY_RESULTS)/6_final.gds \
	  --check $(DRC_EXPECT)

drc_draws:
	test -d $(DRC_COPY) || $(MAKE) --no-print-directory drc_copy
	env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py draw $(DRC_ARGS) \
	  --var layout=$(patsubst build/%,%,$(DRC_COPY)) \
	  --def $(DRC_COPY_RESULTS)/6_final.def --gds $(DRC_COPY_RESULTS)/6_final.gds --expect $(DRC_EXPECT) \
	  --root $(DRC_HOME)/draws --max-draws $(DRC_MAX) --count $(DRC_COUNT) \
	  --parallel $(DRC_PARALLEL) --jobs $(DRC_THREADS) --prune

# The model of the draws: windows checked after each number of draws and the
# draws that check every window, beside the table's own draws.
drc_model: $(FINAL_DEF)
	mkdir -p $(DRC_HOME)
	python3 scripts/drc_model.py --def $(FINAL_DEF) $(if $(wildcard $(DRC_TABLE)),--table $(DRC_TABLE)) \
	  > $(DRC_HOME)/model.txt
	cat $(DRC_HOME)/model.txt

drc_check: $(FINAL_GDS)
	rm -rf $(DRC_CHECK_DIR)
	env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py check $(DRC_ARGS) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --root $(DRC_CHECK_DIR) --rerun 3 --parallel 3 --jobs $(DRC_THREADS)

drc_recheck_all: $(FINAL_GDS)
	rm -rf $(DRC_HOME)/recheck
	env $(addprefix -u ,$(MAKE_VARIABLES)) python3 scripts/drc_coverage.py check $(DRC_ARGS) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --root $(DRC_HOME)/recheck --rerun 0 \
	  --parallel $(DRC_PARALLEL) --jobs $(DRC_THREADS) --prune

# Four bad inputs, built from the first draw that drc_check drew again:
#   failed   that draw's report with the deck failed on one rule, and a
#            marker of that rule in its list: the check names the seed,
#            rule, place and window and fails; it reads no pending list,
#            so a pending row cannot pass it
#   windows  the table with other windows for that seed: the check finds
#            that the draw differs from the table
#   short    a table of that draw alone: windows unchecked
#   digest   a copy of the GDS with one point of one shape moved by a
#            database unit: the campaign refuses to draw
drc_check_case: $(FINAL_GDS)
	rm -rf $(DRC_CHECK_DIR)/case && mkdir -p $(DRC_CHECK_DIR)/case/failed $(DRC_CHECK_DIR)/case/gds
	seed=$$(ls -d $(DRC_CHECK_DIR)/seed* | sed 's/.*seed//' | sort -n | head -1); test -n "$$seed"; \
	  echo $$seed > $(DRC_CHECK_DIR)/case/seed.txt; \
	  cp -rs $(abspath $(DRC_CHECK_DIR))/seed$$seed $(DRC_CHECK_DIR)/case/failed/seed$$seed; \
	  rm $(DRC_CHECK_DIR)/case/failed/seed$$seed/report.json $(DRC_CHECK_DIR)/case/failed/seed$$seed/drc/violations.txt; \
	  python3 $(DRC_CASE)/failed_draw.py --draw $(DRC_CHECK_DIR)/seed$$seed --out $(DRC_CHECK_DIR)/case/failed/seed$$seed
	seed=$$(cat $(DRC_CHECK_DIR)/case/seed.txt); \
	! python3 scripts/drc_coverage.py check $(DRC_ARGS) --def $(FINAL_DEF) --gds $(FINAL_GDS) \
	  --root $(DRC_CHECK_DIR)/case/failed --seeds $$seed --read-only --stagger 0 > $(DRC_CHECK_DIR)/case/failed.log 2>&1; \
	  grep "DRC failure of the layout: seed $$seed, rule/$$(cat $(DRC_CASE)/rule.txt) at .*, window [0-9]*,[0-9]*" \
	    $(DRC_CHECK_DIR)/case/failed.log && \
	  grep "FAIL: .*seeds $$seed failed the deck" $(DRC_CHECK_DIR)/case/failed.log
	seed=$$(cat $(DRC_CHECK_DIR)/case/seed.txt); \
	  sed "/^draw $$seed /s/windows=[0-9]*,[0-9]*;/windows=/" $(DRC_TABLE) > $(DRC_CHECK_DIR)/case/windows.txt; \
	  ! cmp -s $(DRC_TABLE) $(DRC_CHECK_DIR)/case/windows.txt && \
	! python3 scripts/drc_coverage.py check $(DRC_ARGS:$(DRC_TABLE)=$(DRC_CHECK_DIR)/case/windows.txt) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --root $(DRC_CHECK_DIR) --seeds $$seed --read-only --stagger 0 \
	  > $(DRC_CHECK_DIR)/case/windows.log 2>&1; \
	  grep "seed $$seed: drew other windows than the table holds" $(DRC_CHECK_DIR)/case/windows.log
	seed=$$(cat $(DRC_CHECK_DIR)/case/seed.txt); \
	  grep -v '^draw ' $(DRC_TABLE) > $(DRC_CHECK_DIR)/case/short.txt; grep "^draw $$seed " $(DRC_TABLE) >> $(DRC_CHECK_DIR)/case/short.txt; \
	! python3 scripts/drc_coverage.py check $(DRC_ARGS:$(DRC_TABLE)=$(DRC_CHECK_DIR)/case/short.txt) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --root $(DRC_CHECK_DIR) --seeds $$seed --read-only --stagger 0 \
	  > $(DRC_CHECK_DIR)/case/short.log 2>&1; \
	  grep "windows unchecked after 1 draws" $(DRC_CHECK_DIR)/case/short.log
	cp $(FINAL_DEF) $(DRC_CHECK_DIR)/case/gds/
	python3 $(DRC_CASE)/changed_gds.py $(FINAL_GDS) $(DRC_CHECK_DIR)/case/gds/6_final.gds
	! python3 scripts/drc_coverage.py draw $(DRC_ARGS:$(DRC_TABLE)=$(DRC_CHECK_DIR)/case/digest.txt) \
	  --def $(DRC_CHECK_DIR)/case/gds/6_final.def --gds $(DRC_CHECK_DIR)/case/gds/6_final.gds --expect $(DRC_EXPECT) \
	  --root $(DRC_CHECK_DIR)/case/draws --max-draws 1 > $(DRC_CHECK_DIR)/case/digest.log 2>&1
	grep "drc_coverage: refused: .*6_final.gds has digest" $(DRC_CHECK_DIR)/case/digest.log
	test ! -e $(DRC_CHECK_DIR)/case/draws/seed1.log

# ------------------------------------------------------------------------------
# Endpoint group floors
# ------------------------------------------------------------------------------
# Sign-off does not judge the endpoint groups, so their worst setup at SS at
# 833 ps, read from the 1.2 GHz sign-off run's timing, is held to the floors
# of signoff/group_floors.txt. The case raises one floor above its slack.
GROUP_FLOORS        := signoff/group_floors.txt
GROUP_FLOORS_CASE   := tests/cases/group_floors_raised
GROUP_CLASSES        = $(BUILD)/paths/$(call grade_name,1200)/path_classes.txt

.PHONY: group_floors group_floors_case

group_floors:
	$(MAKE) --no-print-directory GRADE=1200 path_report
	python3 scripts/group_floors.py --classes $(GROUP_CLASSES) --floors $(GROUP_FLOORS) --layout $(VARIANT)

group_floors_case:
	mkdir -p $(LAYOUT_DIR)
	! python3 scripts/group_floors.py --classes $(GROUP_CLASSES) --floors $(GROUP_FLOORS_CASE)/group_floors.txt \
	  --layout $(VARIANT) > $(LAYOUT_DIR)/group_floors_case.log 2>&1
	grep 'group_floors: FAIL: skew integrator A' $(LAYOUT_DIR)/group_floors_case.log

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
# The gating, reader mode, store and acquisition benches, every run of each,
# on the layout's routed netlist at the grade's period. Sign-off runs these
# benches on the RTL only.
NETLIST_BENCHES     := recanati_tr_gating_tb recanati_tr_mode_tb recanati_tr_store_tb recanati_tr_acquire_tb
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
