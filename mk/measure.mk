# measurements beside sign-off: utilization, SLVT share, channels, clock
# latency at the port registers and flat timing; reports in build/measure
MEASURE_OUT ?= $(CURDIR)/build/measure
MEASURE_WORK_HOME ?= $(WORK_HOME)
MEASURE_RESULTS = $(MEASURE_WORK_HOME)/results/asap7
# databases after the clock tree, which may come from another work home
MEASURE_TREE_WORK_HOME ?= $(MEASURE_WORK_HOME)
MEASURE_TREE_RESULTS = $(MEASURE_TREE_WORK_HOME)/results/asap7
MEASURE_LATEST = $(PYTHON_EXE) scripts/measure/latest_db.py
MEASURE_OPENROAD = openroad -no_init -no_splash -exit
MEASURE_LEVELS = fce_lane fce_order fce_top

# the latest current database of each level, or the one named
MEASURE_DB_fce_lane ?= $(shell $(MEASURE_LATEST) $(MEASURE_RESULTS)/fce_lane/$(VARIANT_fce_lane))
MEASURE_DB_fce_order ?= $(shell $(MEASURE_LATEST) $(MEASURE_RESULTS)/fce_order/$(VARIANT_fce_order))
MEASURE_DB_fce_top ?= $(shell $(MEASURE_LATEST) $(MEASURE_RESULTS)/fce_top/$(VARIANT_fce_top))
MEASURE_TREE_DB_fce_lane ?= $(shell $(MEASURE_LATEST) --tree $(MEASURE_TREE_RESULTS)/fce_lane/base)
MEASURE_TREE_DB_fce_order ?= $(shell $(MEASURE_LATEST) --tree $(MEASURE_TREE_RESULTS)/fce_order/base)
MEASURE_TREE_DB_fce_top ?= $(shell $(MEASURE_LATEST) --tree $(MEASURE_TREE_RESULTS)/fce_top/$(VARIANT_fce_top))

.PHONY: measure measure-utilization measure-slvt measure-channels measure-port-clock flat-timing test-measure
measure: measure-utilization measure-slvt measure-channels measure-port-clock

# every level is measured before the target fails
measure-utilization:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for level in fce_lane fce_order; do \
	  db="$(MEASURE_DB_fce_lane)"; [ $$level = fce_order ] && db="$(MEASURE_DB_fce_order)"; \
	  MEASURE_LEVEL=$$level MEASURE_DB="$$db" MEASURE_REPORT=$(MEASURE_OUT)/utilization_$$level.rpt \
	    $(MEASURE_OPENROAD) scripts/measure/utilization.tcl > $(MEASURE_OUT)/utilization_$$level.log 2>&1 || status=1; \
	  tail -1 $(MEASURE_OUT)/utilization_$$level.log; \
	done; exit $$status

measure-slvt:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for level in $(MEASURE_LEVELS); do \
	  case $$level in fce_lane) db="$(MEASURE_DB_fce_lane)";; fce_order) db="$(MEASURE_DB_fce_order)";; *) db="$(MEASURE_DB_fce_top)";; esac; \
	  MEASURE_DB="$$db" MEASURE_REPORT=$(MEASURE_OUT)/slvt_$$level.rpt \
	    $(MEASURE_OPENROAD) scripts/measure/slvt.tcl > $(MEASURE_OUT)/slvt_$$level.log 2>&1 || status=1; \
	  tail -1 $(MEASURE_OUT)/slvt_$$level.log; \
	done; exit $$status

measure-channels:
	@mkdir -p $(MEASURE_OUT)
	@MEASURE_DB="$(MEASURE_DB_fce_top)" MEASURE_REPORT=$(MEASURE_OUT)/channels.rpt \
	  $(MEASURE_OPENROAD) scripts/measure/channels.tcl > $(MEASURE_OUT)/channels.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/channels.log; exit $$status

# one corner a session; the top's own port registers only, the partitions'
# inside it come from flat-timing. REVISION names the top's database and
# period (1g06); the partitions' own trees are measured at the
# base revision only, and inside the top at every revision by flat-timing
PORT_CLOCK_LEVELS = $(if $(filter base,$(REVISION)),$(MEASURE_LEVELS),fce_top)
PORT_CLOCK_TAG = $(if $(filter-out base,$(REVISION)),_$(REVISION))
measure-port-clock:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for level in $(PORT_CLOCK_LEVELS); do \
	  case $$level in fce_lane) db="$(MEASURE_TREE_DB_fce_lane)";; fce_order) db="$(MEASURE_TREE_DB_fce_order)";; *) db="$(MEASURE_TREE_DB_fce_top)";; esac; \
	  for corner in SS FF; do \
	    name=port_clock_$${level}$(PORT_CLOCK_TAG)_$$corner; \
	    CLK_PERIOD=$(FLAT_PERIOD) MEASURE_DB="$$db" MEASURE_CORNER=$$corner MEASURE_REPORT=$(MEASURE_OUT)/$$name.rpt \
	      $(MEASURE_OPENROAD) scripts/measure/port_clock.tcl > $(MEASURE_OUT)/$$name.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/$$name.log; \
	  done; \
	done; exit $$status

# flat timing in sta, one mode and corner a session: final netlists and
# parasitics by default, or netlists written from the databases of an earlier
# stage (FLAT_STAGE=3_place) with parasitics estimated from their placement
# (FLAT_PARASITICS=estimated) or none
MODE ?= func
CORNER ?= SS
FLAT_STAGE ?= 6_final
FLAT_PARASITICS ?= $(if $(filter 6_final,$(FLAT_STAGE)),final,none)
FLAT_CLOCK_TREE ?= 1
FLAT_DB_fce_lane ?= $(MEASURE_RESULTS)/fce_lane/$(if $(filter 6_final,$(FLAT_STAGE)),$(VARIANT_fce_lane),base)/$(FLAT_STAGE).odb
FLAT_DB_fce_order ?= $(MEASURE_RESULTS)/fce_order/$(if $(filter 6_final,$(FLAT_STAGE)),$(VARIANT_fce_order),base)/$(FLAT_STAGE).odb
FLAT_DB_fce_top ?= $(MEASURE_RESULTS)/fce_top/$(if $(filter 6_final,$(FLAT_STAGE)),$(VARIANT_fce_top),base)/$(FLAT_STAGE).odb
FLAT_NETLISTS = $(MEASURE_OUT)/netlists/$(FLAT_STAGE)
FLAT_NAME = flat_$(MODE)_$(CORNER)$(if $(filter-out base,$(REVISION)),_$(REVISION))
# sign-off's period of each revision
FLAT_PERIOD = $(if $(filter 1g06,$(REVISION)),943.0,980.4)

ifeq ($(FLAT_STAGE),6_final)
flat_netlist = $(MEASURE_RESULTS)/$(1)/$(VARIANT_$(1))/6_final.v
flat_spef = $(if $(filter final,$(FLAT_PARASITICS)),$(MEASURE_RESULTS)/$(1)/$(VARIANT_$(1))/6_final.spef)
else
flat_netlist = $(FLAT_NETLISTS)/$(1).v
flat_spef = $(if $(filter estimated,$(FLAT_PARASITICS)),$(FLAT_NETLISTS)/$(1).spef)
endif

flat-timing:
	@mkdir -p $(FLAT_NETLISTS)
ifneq ($(FLAT_STAGE),6_final)
	@for level in $(MEASURE_LEVELS); do \
	  case $$level in fce_lane) db="$(FLAT_DB_fce_lane)";; fce_order) db="$(FLAT_DB_fce_order)";; *) db="$(FLAT_DB_fce_top)";; esac; \
	  spef=; [ "$(FLAT_PARASITICS)" = estimated ] && spef=$(FLAT_NETLISTS)/$$level.spef; \
	  MEASURE_DB="$$db" MEASURE_NETLIST=$(FLAT_NETLISTS)/$$level.v MEASURE_SPEF_OUT=$$spef MEASURE_CORNER=$(CORNER) \
	    $(MEASURE_OPENROAD) scripts/measure/write_netlist.tcl > $(FLAT_NETLISTS).$$level.log 2>&1 \
	    || { tail -3 $(FLAT_NETLISTS).$$level.log; exit 1; }; \
	done
endif
	@CLK_PERIOD=$(FLAT_PERIOD) FLAT_MODE=$(MODE) FLAT_CORNER=$(CORNER) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	  FLAT_TOP_NETLIST=$(call flat_netlist,fce_top) FLAT_LANE_NETLIST=$(call flat_netlist,fce_lane) \
	  FLAT_ORDER_NETLIST=$(call flat_netlist,fce_order) FLAT_TOP_SPEF=$(call flat_spef,fce_top) \
	  FLAT_LANE_SPEF=$(call flat_spef,fce_lane) FLAT_ORDER_SPEF=$(call flat_spef,fce_order) \
	  MEASURE_REPORT=$(MEASURE_OUT)/$(FLAT_NAME).rpt \
	  sta -no_init -no_splash -exit scripts/measure/flat_timing.tcl > $(MEASURE_OUT)/$(FLAT_NAME).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(MEASURE_OUT)/$(FLAT_NAME).log; \
	[ $$status -eq 0 ] || echo "flat-timing: exit $$status, see $(MEASURE_OUT)/$(FLAT_NAME).log"; exit $$status

# each measurement must fail on its bad inputs
test-measure:
	MEASURE_WORK_HOME=$(MEASURE_WORK_HOME) MEASURE_TREE_WORK_HOME=$(MEASURE_TREE_WORK_HOME) \
	  MEASURE_OUT=$(MEASURE_OUT) python3 -m pytest -q tests/measure
