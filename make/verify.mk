# ==============================================================================
# verify.mk                     Own verification scripts for sign-off
# ==============================================================================

VERIFY        := build/verify
XCHECK_CASE   := tests/cases/xcheck_unreset
SCAN_CASE     := tests/cases/scan_swapped

# Routed netlist and chain map of the layout
SCAN_NETLIST  ?= $(RESULTS)/6_final.v
SCAN_CHAINS   ?= $(BUILD)/scan/chains.txt

# Routed layout with the typical corner's parasitics
POWER_DEF     ?= $(FINAL_DEF)
POWER_SPEF    ?= $(BUILD)/views/recanati_tr_TT.spef

.PHONY: verify xcheck xcheck_netlist xcheck_case
.PHONY: scan_shift scan_case power

verify: xcheck xcheck_netlist xcheck_case scan_shift scan_case power

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
xcheck:
	scripts/xcheck.sh --out $(VERIFY)/xcheck

xcheck_netlist: $(NETLIST)
	scripts/xcheck.sh --netlist $(NETLIST) --out $(VERIFY)/xcheck_netlist

# The patch leaves the lock register without reset, so the check must fail.
xcheck_case:
	rm -rf $(VERIFY)/xcheck_case
	mkdir -p $(VERIFY)/xcheck_case
	cp -r rtl $(VERIFY)/xcheck_case/rtl
	patch -s -p1 -d $(VERIFY)/xcheck_case < $(XCHECK_CASE)/lock_unreset.patch
	! scripts/xcheck.sh --rtl $(VERIFY)/xcheck_case/rtl --out $(VERIFY)/xcheck_case/run

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan_shift: $(FINAL_DEF)
	scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(VERIFY)/scan_shift

# Two elements of chain 3 swapped in the map, so the shift must fail.
scan_case: $(FINAL_DEF)
	mkdir -p $(VERIFY)/scan_case
	awk -f $(SCAN_CASE)/swap.awk $(SCAN_CHAINS) > $(VERIFY)/scan_case/chains_swapped.txt
	! scripts/scan_shift.sh --netlist $(SCAN_NETLIST) --chains $(VERIFY)/scan_case/chains_swapped.txt \
	  --out $(VERIFY)/scan_case/run

# ------------------------------------------------------------------------------
# Power of the bench windows
# ------------------------------------------------------------------------------
power: views
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(VERIFY)/power scripts/power.sh
