# scan shift simulation of a level's netlist, from the routed database unless
# SCAN_LANE_DB, SCAN_ORDER_DB or SCAN_TOP_DB names another, with
# every step on one thread
SCAN_LANE_DB ?= $(RESULTS)/fce_lane/$(VARIANT_fce_lane)/6_final.odb
SCAN_ORDER_DB ?= $(RESULTS)/fce_order/$(VARIANT_fce_order)/6_final.odb
SCAN_TOP_DB ?= $(RESULTS)/fce_top/$(VARIANT_fce_top)/6_final.odb
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py

.PHONY: scan-shift-lane scan-shift-order scan-shift-top
scan-shift-lane:
	$(SCAN_SHIFT) --top fce_lane --db fce_lane=$(SCAN_LANE_DB) --out build/scan/fce_lane
scan-shift-order:
	$(SCAN_SHIFT) --top fce_order --db fce_order=$(SCAN_ORDER_DB) --out build/scan/fce_order
scan-shift-top:
	$(SCAN_SHIFT) --top fce_top --db fce_top=$(SCAN_TOP_DB) --db fce_lane=$(SCAN_LANE_DB) \
	  --db fce_order=$(SCAN_ORDER_DB) --out build/scan/fce_top$(if $(filter-out base,$(REVISION)),_$(REVISION))

# a broken chain, a flop that captures while shifting and an early scan_en
# must each fail; any lane database with chains will do
SCAN_FAULT_DB ?= $(RESULTS)/fce_lane/base/3_place.odb
.PHONY: test-scan-shift
test-scan-shift:
	$(PYTHON_EXE) tests/scan/run_faults.py --db $(SCAN_FAULT_DB)

# four-state reset check of every level
.PHONY: xcheck test-xcheck
xcheck:
	$(PYTHON_EXE) scripts/xcheck.py --out build/xcheck
test-xcheck:
	$(PYTHON_EXE) tests/xcheck/run_faults.py
