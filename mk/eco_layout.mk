# functional ECO of the top's own logic on the released routed tops: the
# patched RTL (make eco-sources) through the top's synthesis, the changed
# cones carried into each revision's 6_final.odb, placed, repaired and
# routed, to the flow variants r11 (base, 0.9804 ns) and r11_1g06 (1.06 GHz,
# 0.943 ns) with their merged GDS; scripts/top_eco.py, eco/top_eco.tcl
TOP_ECO_RTL ?= $(CURDIR)/build/eco/src/rtl
TOP_ECO_SOURCES ?= eco-sources
TOP_ECO_VIEWS_BASE ?= $(CURDIR)/build/top_views_final
TOP_ECO_VIEWS_1G06 ?= $(CURDIR)/build/top_views_1g06
# the last stage to run (synth, plan, layout, repair, final or report), and
# TOP_ECO_STOP=place for a layout that ends before detailed routing
TOP_ECO_THROUGH ?= report
TOP_ECO_STOP ?= route
# margins in ps of the new paths on placement estimates, hold at FF and
# setup at SS in the flow's mode
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_STAGE = $(PYTHON_EXE) scripts/top_eco.py --work-home $(WORK_HOME) --cores $(NUM_CORES) \
  --dont-use '$(DONT_USE)' --rtl $(TOP_ECO_RTL) --released-synthesis $(RESULTS)/fce_top/base/1_2_yosys.v \
  --through $(TOP_ECO_THROUGH) --stop $(TOP_ECO_STOP) --hold-margin $(TOP_ECO_HOLD_MARGIN) \
  --setup-margin $(TOP_ECO_SETUP_MARGIN)

.PHONY: top-eco-r11 top-eco-r11-1g06
top-eco-r11 top-eco-r11-1g06: $(TOP_ECO_SOURCES)
top-eco-r11:
	$(TOP_ECO_STAGE) --variant r11 --source-variant base --period 980.4 --views $(TOP_ECO_VIEWS_BASE) \
	  --partition-variant eco
top-eco-r11-1g06:
	$(TOP_ECO_STAGE) --variant r11_1g06 --source-variant 1g06 --period 943.0 --views $(TOP_ECO_VIEWS_1G06) \
	  --partition-variant 1g06

# the ECO stages' equivalence check must pass a matching database and fail
# each fault planted in it, and a plan's edit list must check clean
.PHONY: test-eco-cones
test-eco-cones:
	PYTHON_EXE=$(PYTHON_EXE) python3 -m pytest -q tests/eco
