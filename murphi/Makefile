HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(HERE)../build/murphi
TABLE := $(HERE)runs.tsv
RUNS := $(shell grep -v '^\#' $(TABLE) | cut -f1)

.PHONY: all tools clean $(RUNS)

# every run, then the tally; one rumur thread each, so -j2 keeps to two cores
all:
	@rm -f $(RUNS:%=$(BUILD)/%.result)
	@$(MAKE) --no-print-directory -f $(HERE)Makefile -k $(RUNS) || true
	@bash $(HERE)check.sh --summary $(BUILD) $(RUNS)

$(RUNS):
	@bash $(HERE)check.sh $(TABLE) $@ $(BUILD)

tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

clean:
	rm -rf $(BUILD)
