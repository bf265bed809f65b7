# one ECO round on a routed partition, taken to GDS as the flow variant eco
# (results/asap7/BLOCK/eco); timing comes from sign-off's parasitics, or from
# the flow's own extraction with ECO_SPEF_DIR='$(RESULTS)/$(ECO_BLOCK)/base'
ECO_SPEF_DIR ?= $(CURDIR)/build/signoff/$(ECO_BLOCK)/parasitics
# margins in ps; an empty setup margin skips setup repair, a hold margin of
# none skips hold repair, and an empty one is the block's HOLD_SLACK_MARGIN
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?=
# resize, swap, insert and split lines, applied after the repairs
ECO_EDITS ?=

ECO_STAGE = $(PYTHON_EXE) scripts/eco_stage.py $(ECO_BLOCK) --cores $(NUM_CORES) --work-home $(WORK_HOME) \
  --dont-use '$(DONT_USE)' --spef-dir $(ECO_SPEF_DIR) --setup-margin '$(ECO_SETUP_MARGIN)' \
  $(if $(ECO_HOLD_MARGIN),--hold-margin $(ECO_HOLD_MARGIN)) $(if $(ECO_EDITS),--edits $(ECO_EDITS))

.PHONY: lane-eco order-eco
lane-eco: ECO_BLOCK = fce_lane
lane-eco:
	$(ECO_STAGE)
order-eco: ECO_BLOCK = fce_order
order-eco:
	$(ECO_STAGE)
