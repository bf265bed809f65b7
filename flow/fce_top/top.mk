# top level: abstract views of the placed partitions, then fce_top in the same
# WORK_HOME, each stage rerun only when its inputs changed
TOP_CORES ?= 6
TOP_VIEWS ?= $(CURDIR)/build/top_views
# the partitions' placed databases, from another work home while the
# partition flow reruns in the shared one
TOP_PARTITION_WORK_HOME ?= $(WORK_HOME)
# placed partitions for the early top, routed ones for the full pass
TOP_VIEW_SOURCE ?= place
TOP_LANE_VARIANT ?= $(VARIANT_fce_lane)
TOP_ORDER_VARIANT ?= $(VARIANT_fce_order)
TOP_STAGE = FCE_VIEWS=$(TOP_VIEWS) $(PYTHON_EXE) scripts/top_stage.py --cores $(TOP_CORES) \
  --source $(TOP_VIEW_SOURCE) --lane-variant $(TOP_LANE_VARIANT) --order-variant $(TOP_ORDER_VARIANT) \
  --work-home $(WORK_HOME) --partition-work-home $(TOP_PARTITION_WORK_HOME) \
  --views $(TOP_VIEWS) --dont-use '$(DONT_USE)'
TOP_RESULTS = $(RESULTS)/fce_top/base
TOP_REPORTS = $(WORK_HOME)/reports/asap7/fce_top/base

.PHONY: top-views top-synth top-floorplan top-place top-check test-top-check top-early
.PHONY: top-feed-points top-image
top-views:
	$(TOP_STAGE) views
top-synth: top-views
	$(TOP_STAGE) flow 1_synth
top-floorplan: top-views
	$(TOP_STAGE) flow 2_4_floorplan_pdn
top-place: top-views
	$(TOP_STAGE) flow 3_5_place_dp

.PHONY: top-cts top-grt top-route top-final
top-cts: top-views
	$(TOP_STAGE) flow 4_cts
top-grt: top-views
	$(TOP_STAGE) flow 5_1_grt
top-route: top-views
	$(TOP_STAGE) flow 5_3_fillcell
top-final: top-views
	$(TOP_STAGE) flow 6_final

# floorplan, pin, port buffer, scan and supply targets of the placed top
top-check:
	FCE_DB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/top_check.tcl

# the check must reject each of its planted faults (needs top-place)
test-top-check:
	$(PYTHON_EXE) scripts/top_check_test.py $(TOP_RESULTS)/3_place.odb

# constraints and taps on the placed top, as sign-off reads them
top-early:
	signoff run signoff/fce_top.toml -j $(TOP_CORES) -D views=$(TOP_VIEWS) --early $(TOP_RESULTS)/3_place.odb --out build/so_early_top

# where the chip's M8 straps, a VDD and VSS pair every 20 um, cross the M7 straps
top-feed-points:
	FCE_DB=$(TOP_RESULTS)/2_floorplan.odb FCE_POINTS=signoff/fce_top.sources.toml \
	  openroad -no_init -no_splash -exit scripts/top_feed_points.tcl

top-image:
	FCE_DB=$(TOP_RESULTS)/3_place.odb FCE_IMAGE=$(WORK_HOME)/fce_top.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/top_image.tcl

# the 1.06 GHz revision: the partitions' views of their 1g06 rounds, then one
# round at 0.943 ns on the top's routed database by threshold-voltage swaps
# (scripts/eco_stage.py, eco/vt_swap.tcl), to GDS with the partitions' 1g06
# layouts merged
TOP_1G06_VIEWS = $(CURDIR)/build/top_views_1g06
.PHONY: top-views-1g06 top-1g06
top-views-1g06:
	$(MAKE) --no-print-directory top-views TOP_VIEWS=$(TOP_1G06_VIEWS) TOP_VIEW_SOURCE=final \
	  TOP_LANE_VARIANT=1g06 TOP_ORDER_VARIANT=1g06
top-1g06: top-views-1g06
	FCE_VIEWS=$(TOP_1G06_VIEWS) FCE_LANE_VARIANT=1g06 FCE_ORDER_VARIANT=1g06 CLK_PERIOD=943.0 $(PYTHON_EXE) scripts/eco_stage.py fce_top \
	  --cores $(TOP_CORES) --work-home $(WORK_HOME) --dont-use '$(DONT_USE)' --spef-dir $(TOP_RESULTS) \
	  --vt-margin 10 --setup-margin '' --hold-margin none --source-variant base --variant 1g06
