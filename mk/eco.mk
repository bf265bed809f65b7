# one ECO round on a routed partition, from the flow variant ECO_SOURCE_VARIANT
# to GDS as the variant ECO_VARIANT (results/asap7/BLOCK/VARIANT); timing
# comes from sign-off's parasitics, from the flow's own extraction with
# ECO_SPEF_DIR='$(RESULTS)/$(ECO_BLOCK)/base', or, for a round with
# ECO_FROM_GRT=1 on a block that was routed only globally, from its global
# routes with ECO_SPEF_DIR=global-route
ECO_SOURCE_VARIANT ?= base
ECO_VARIANT ?= eco
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/$(ECO_BLOCK)/parasitics
# margins in ps; an empty margin skips its repair, and a hold margin of none
# skips hold repair while an empty one is the block's HOLD_SLACK_MARGIN; the
# threshold-voltage margin repairs setup by swaps alone, which need no routing
ECO_VT_MARGIN ?=
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?=
# resize, swap, insert and split lines, applied after the repairs
ECO_EDITS ?=

# ECO_FROM_GRT=1 edits the global-route database and lets the flow route it;
# ECO_ROUND_ONLY=1 stops after the edited global-route database is written
ECO_FROM_GRT ?=
ECO_ROUND_ONLY ?=
ECO_STAGE = $(PYTHON_EXE) scripts/eco_stage.py $(ECO_BLOCK) --cores $(NUM_CORES) --work-home $(WORK_HOME) \
  $(if $(ECO_FROM_GRT),--from-global-route) $(if $(ECO_ROUND_ONLY),--round-only) \
  --dont-use '$(DONT_USE)' --spef-dir $(ECO_SPEF_DIR) --setup-margin '$(ECO_SETUP_MARGIN)' \
  --vt-margin '$(ECO_VT_MARGIN)' --source-variant $(ECO_SOURCE_VARIANT) --variant $(ECO_VARIANT) \
  $(if $(ECO_HOLD_MARGIN),--hold-margin $(ECO_HOLD_MARGIN)) $(if $(ECO_EDITS),--edits $(ECO_EDITS))

.PHONY: lane-eco order-eco
lane-eco: ECO_BLOCK = fce_lane
lane-eco:
	$(ECO_STAGE)
order-eco: ECO_BLOCK = fce_order
order-eco:
	$(ECO_STAGE)

# the 1.06 GHz revision: one round at 0.943 ns on each partition's base
# revision (its routed database after the round above), by threshold-voltage
# swaps with 10 ps of margin for what sign-off's extraction adds; hold is not
# repaired, since the swaps give way to hold, and no other edit is made
REVISION_ECO = CLK_PERIOD=943.0 $(PYTHON_EXE) scripts/eco_stage.py $(ECO_BLOCK) --cores $(NUM_CORES) \
  --work-home $(WORK_HOME) --dont-use '$(DONT_USE)' --spef-dir $(RESULTS)/$(ECO_BLOCK)/eco \
  --vt-margin 10 --setup-margin '' --hold-margin none --source-variant eco --variant 1g06

.PHONY: lane-1g06 order-1g06
lane-1g06: ECO_BLOCK = fce_lane
lane-1g06:
	$(REVISION_ECO)
order-1g06: ECO_BLOCK = fce_order
order-1g06:
	$(REVISION_ECO)
