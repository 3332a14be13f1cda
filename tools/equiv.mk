# ==============================================================================
# equiv.mk                      Equivalence of a netlist against the RTL
# ==============================================================================

EQUIV_EXE     := /usr/local/bin/eqcheck

EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
EQUIV_LIBS     = $(EQUIV_CELL_LIBS) $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# equiv_run DIR NETLIST: prove NETLIST, without scan outputs, equal to $(RTL_FILES)
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real DIR with every input copied into DIR/in.
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@echo "equivalence: reference from the RTL, job in $(1)"
	@$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -40 $(1)/ref.log; exit 1; }
	@{ cat tools/equiv_job.yaml; \
	  printf "liberty_files: [%s]\n" "$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')"; \
	  echo "threads: $(THREADS)"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence: exit $$status, only 0 passes"; exit 1; }
	@grep -h 'Verdict:' $(1)/run.log
endef

# ------------------------------------------------------------------------------
# One proof with its verdict
# ------------------------------------------------------------------------------
# EQUIV_CHECK --out DIR ..: see tools/equiv_check.sh. Each macro named by
# equiv_macro_libs is added to the cell libraries. A proof that does not pass
# still writes DIR/verdict.txt, so that a table can list every verdict.
equiv_macro_libs = $(foreach macro,$(1),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

EQUIV_CHECK    = tools/equiv_check.sh --threads $(THREADS) $(addprefix --lib ,$(EQUIV_CELL_LIBS))
