FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME

WORK_HOME ?= $(CURDIR)/build/flow
# two blocks side by side at 4 threads each stay within 8 cores
NUM_CORES ?= 4
# the platform sets its own list, so it is given whole on the command line;
# DFFHQx4 has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

STAGE = $(PYTHON_EXE) scripts/flow_stage.py --cores $(NUM_CORES) --work-home $(WORK_HOME) --dont-use '$(DONT_USE)'
RESULTS = $(WORK_HOME)/results/asap7
# the flow variant of each level that sign-off reads: the partitions'
# routed databases after their ECO rounds
VARIANT_fce_lane = eco
VARIANT_fce_order = eco
VARIANT_fce_top = base
# the 1.06 GHz revision's databases for the project's checks and hand-off
# views: make flat-timing REVISION=1g06, and so on
REVISION ?= base
ifeq ($(REVISION),1g06)
VARIANT_fce_lane = 1g06
VARIANT_fce_order = 1g06
VARIANT_fce_top = 1g06
endif
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: lane-synth lane-floorplan lane-gp lane-place
lane-synth:
	$(STAGE) fce_lane 1_synth
lane-floorplan:
	$(STAGE) fce_lane 2_4_floorplan_pdn
lane-gp:
	$(STAGE) fce_lane 3_3_place_gp
lane-place:
	$(STAGE) fce_lane 3_5_place_dp

.PHONY: lane-cts lane-grt lane-route lane-final
lane-cts:
	$(STAGE) fce_lane 4_cts
lane-grt:
	$(STAGE) fce_lane 5_1_grt
lane-route:
	$(STAGE) fce_lane 5_3_fillcell
lane-final:
	$(STAGE) fce_lane 6_final

.PHONY: order-synth order-floorplan order-gp order-place
order-synth:
	$(STAGE) fce_order 1_synth
order-floorplan:
	$(STAGE) fce_order 2_4_floorplan_pdn
order-gp:
	$(STAGE) fce_order 3_3_place_gp
order-place:
	$(STAGE) fce_order 3_5_place_dp

.PHONY: order-cts order-grt order-route order-final
order-cts:
	$(STAGE) fce_order 4_cts
order-grt:
	$(STAGE) fce_order 5_1_grt
order-route:
	$(STAGE) fce_order 5_3_fillcell
order-final:
	$(STAGE) fce_order 6_final

# both partitions, one per 4-thread job: make -j2 place
.PHONY: place
place: lane-place order-place

# floorplan and scan targets on the placed databases
.PHONY: check-floorplan check-floorplan-lane check-floorplan-order
check-floorplan: check-floorplan-lane check-floorplan-order
check-floorplan-lane:
	FCE_BLOCK=fce_lane FCE_DB=$(RESULTS)/fce_lane/base/3_place.odb FCE_STAGE=placed $(CHECK_FLOORPLAN)
check-floorplan-order:
	FCE_BLOCK=fce_order FCE_DB=$(RESULTS)/fce_order/base/3_place.odb FCE_STAGE=placed $(CHECK_FLOORPLAN)

# the check must reject the kept bad floorplan for each of its planted faults
.PHONY: test-check-floorplan
test-check-floorplan:
	$(PYTHON_EXE) tests/cases/floorplan/run.py

# continuous integration: every check of a landing, in scripts/ci.sh
.PHONY: ci
ci:
	scripts/ci.sh

# fce_lane from RTL through global placement, then the constraint and layout gate
CI_CORES ?= 8
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory lane-gp NUM_CORES=$(CI_CORES)
	FCE_BLOCK=fce_lane WORK_HOME=$(WORK_HOME) $(PYTHON_EXE) scripts/ci_flow_check.py

# layout pictures for the run records
.PHONY: images
images:
	for block in fce_lane fce_order; do \
	  test -f $(RESULTS)/$$block/base/3_place.odb || continue; \
	  FCE_DB=$(RESULTS)/$$block/base/3_place.odb FCE_IMAGE=$(WORK_HOME)/$$block.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl; \
	done

# the CI gate must reject a lane with planted faults (needs lane-gp)
.PHONY: test-ci-flow-check
test-ci-flow-check:
	WORK_HOME=$(WORK_HOME) $(PYTHON_EXE) tests/cases/ci_flow/run.py

# top level
-include flow/fce_top/top.mk

# hand-off views of every level and revision from the databases that the
# sign-off configurations name, with each mode's SDC read back
HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_JOBS ?= 4
.PHONY: handoff
handoff:
	$(PYTHON_EXE) scripts/handoff.py write --revision base --period 980.4 --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)
	$(PYTHON_EXE) scripts/handoff.py write --revision 1g06 --period 943.0 --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

# every level to GDS, then sign-off and the project's checks on each (hours)
.PHONY: signoff
signoff:
	scripts/signoff.sh
# checks of the project beside sign-off: scan shift, four-state simulation,
# measurements. The functional ECO of release 1.1 (mk/eco_sources.mk,
# mk/eco_layout.mk) applies its patches to the RTL of its own commit, which
# rtl/ now holds, so it is not part of this build.
include $(filter-out mk/eco_sources.mk mk/eco_layout.mk,$(sort $(wildcard mk/*.mk)))

# Murphi models of the ordering rules, outside CI
.PHONY: model
model:
	$(MAKE) --no-print-directory -C murphi all
