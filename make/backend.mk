# ==============================================================================
# backend.mk                    Clock tree, routing and GDS
# ==============================================================================

CLOCK_DIR     := $(BUILD)/clock/$(GRADE_NAME)
SIGNOFF_OUT   := build/signoff/layout_$(GRADE)

FINAL_DB      := $(RESULTS)/6_final.odb
FINAL_DEF     := $(RESULTS)/6_final.def
FINAL_GDS     := $(RESULTS)/6_final.gds

# The stitch and spare cell hooks run inside global placement.
PLACE_INPUTS  += flow/global_place_post.tcl flow/scan_stitch.tcl flow/spare_unused.tcl flow/spare_cells.tcl

CTS_INPUTS    := $(FLOW_CONFIGS) flow/cts_pre.tcl flow/cts_post.tcl $(FLOW_SDC_FILES)
GRT_INPUTS    := $(FLOW_CONFIGS) flow/global_route.tcl flow/global_route_post.tcl flow/threshold_recovery.tcl \
                 flow/reference_offset.tcl
ROUTE_INPUTS  := $(FLOW_CONFIGS) flow/detail_route_post.tcl flow/reference_offset.tcl
FINAL_INPUTS  := $(FLOW_CONFIGS) flow/final_report.tcl

.PHONY: detail_place cts grt route final gds clock_report spare_report path_report trial_report trial_image signoff-layout layout_image

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
$(KEYS)/detail_place.key: $(RESULTS)/3_3_place_gp.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/place.key $(FLOW_CONFIGS)

$(KEYS)/cts.key: $(RESULTS)/3_place.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/detail_place.key $(CTS_INPUTS)

$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/cts.key $(GRT_INPUTS)

$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/grt.key $(ROUTE_INPUTS)

# The engineering change makes the final database from the released one
# (make/eco.mk), so this stage is its own there.
ifneq ($(LAYOUT),eco)
$(KEYS)/final.key: $(RESULTS)/5_route.odb FORCE
	@scripts/keyfile.sh $@ $(KEYS)/route.key $(FINAL_INPUTS)
endif

$(KEYS)/gds.key: $(FINAL_DEF) FORCE
	@scripts/keyfile.sh $@ $(KEYS)/final.key

# ------------------------------------------------------------------------------
# Placement repair and legalization
# ------------------------------------------------------------------------------
detail_place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(KEYS)/detail_place.key
	$(call stage_start,detail_place)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_end,detail_place)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(call stage_start,cts)
	$(ORFS) do-4_1_cts do-4_cts
	$(call stage_end,cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	$(call stage_start,grt)
	$(ORFS) do-5_1_grt
	$(call stage_end,grt)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	$(call stage_start,route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_end,route)

# ------------------------------------------------------------------------------
# Final database, DEF and GDS
# ------------------------------------------------------------------------------
final: $(FINAL_DEF)

gds: $(FINAL_GDS)

ifneq ($(LAYOUT),eco)
$(FINAL_DEF): $(KEYS)/final.key
	$(call stage_start,final)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call stage_end,final)
endif

$(FINAL_GDS): $(KEYS)/gds.key
	$(call stage_start,gds)
	$(ORFS) do-gds
	$(call stage_end,gds)

# ------------------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------------------
clock_report: $(FINAL_DEF)
	mkdir -p $(CLOCK_DIR)
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_SDC=$(GRADE_SDC) CLOCK_DIR=$(CLOCK_DIR) FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,scripts/clock_report.tcl,$(CLOCK_DIR)/clock_$$corner.log) || exit 1; \
	done
	@cat $(CLOCK_DIR)/clock_SS.txt $(CLOCK_DIR)/clock_TT.txt $(CLOCK_DIR)/clock_FF.txt

# ------------------------------------------------------------------------------
# Spare cells and their leakage
# ------------------------------------------------------------------------------
# One session a corner, as for the timing views.
SPARE_DIR     := $(BUILD)/spares

spare_report: $(FINAL_DEF)
	mkdir -p $(SPARE_DIR)
	for corner in SS TT FF; do \
	  SPARE_CORNER=$$corner SPARE_OUT=$(SPARE_DIR)/spares_$$corner.txt FINAL_DB=$(FINAL_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_script,scripts/spare_report.tcl,$(SPARE_DIR)/spares_$$corner.log) || exit 1; \
	done
	@head -qn 1 $(SPARE_DIR)/spares_SS.txt $(SPARE_DIR)/spares_TT.txt $(SPARE_DIR)/spares_FF.txt

# ------------------------------------------------------------------------------
# Worst slack by path class
# ------------------------------------------------------------------------------
# Read from the timing facts of the last whole sign-off run.
PATHS_DIR     := $(BUILD)/paths/$(GRADE_NAME)

path_report:
	mkdir -p $(PATHS_DIR)
	python3 scripts/path_classes.py --timing $(SIGNOFF_DIR)/run/timing -o $(PATHS_DIR)/path_classes.txt

# ------------------------------------------------------------------------------
# Trial stage
# ------------------------------------------------------------------------------
# Trials of the RTL are judged after the clock tree and global routing, with
# the grade's constraints, OCV and uncertainty, against the reference at the
# same stage.
TRIAL_DIR     := $(BUILD)/trial/$(GRADE_NAME)

trial_report: $(RESULTS)/5_1_grt.odb
	mkdir -p $(TRIAL_DIR)
	TRIAL_DB=$(RESULTS)/5_1_grt.odb TRIAL_DIR=$(TRIAL_DIR) TRIAL_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call pnr_script,scripts/trial_report.tcl,$(TRIAL_DIR)/report.log)
	@cat $(TRIAL_DIR)/summary.txt $(TRIAL_DIR)/groups.txt $(TRIAL_DIR)/classes.txt

# Picture of the trial layout, with the spare islands marked
trial_image: trial_report
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(TRIAL_DIR)/trial.def IMAGE_BOXES=$(TRIAL_DIR)/islands.txt \
	  IMAGE_OUT=$(TRIAL_DIR)/trial_plain.png $(OPENROAD) scripts/layout_image.tcl > $(TRIAL_DIR)/image.log 2>&1
	python3 scripts/image_marks.py --png $(TRIAL_DIR)/trial_plain.png --boxes $(TRIAL_DIR)/islands.txt \
	  --out $(TRIAL_DIR)/trial.png

# ------------------------------------------------------------------------------
# Layout sign-off
# ------------------------------------------------------------------------------
signoff-layout: $(FINAL_GDS)
	signoff run $(GRADE_TOML) --only slack,electrical,clocks,placement,routing --out $(SIGNOFF_OUT)

# ------------------------------------------------------------------------------
# Picture of the routed layout
# ------------------------------------------------------------------------------
IMAGE_DIR     := $(BUILD)/image

# The spare islands are marked white on the picture, and used spares red.
layout_image: $(FINAL_DEF)
	mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FINAL_DEF) IMAGE_BOXES=$(IMAGE_DIR)/islands.txt \
	  IMAGE_OUT=$(IMAGE_DIR)/layout_plain.png $(OPENROAD) scripts/layout_image.tcl > $(IMAGE_DIR)/layout_image.log 2>&1
	python3 scripts/image_marks.py --png $(IMAGE_DIR)/layout_plain.png --boxes $(IMAGE_DIR)/islands.txt \
	  --out $(IMAGE_DIR)/layout.png
