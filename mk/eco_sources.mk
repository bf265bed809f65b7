# sources of the functional ECO on the top's error reporting, and the bench on
# them; a stage keeps a sum of its inputs' content and reruns only when that
# sum changes, since a fresh checkout gives every file a new date
ECO_BUILD ?= build/eco
# empty while the fix does not exist
ECO_RTL_PATCH ?= eco/top_errors.rtl.patch
ECO_BENCH_PATCH = eco/top_errors.bench.patch
ECO_PATCH = patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=-

# the new runs and their verdict on release 1.0 (tb/bench.sh names its logs by position)
ECO_PASS_RUNS = "+test=hazard +case=hazard_rgba16f" "+test=preset_clk_walk"
ECO_FAIL_RUNS = "+test=clear_walk" "+test=preset_walk"

ECO_DIR = $(abspath $(ECO_BUILD))
ECO_SOURCES = $(sort $(wildcard rtl/* tb/*)) $(ECO_BENCH_PATCH) mk/eco_sources.mk
ECO_BENCH_DATA = verilator --version && find models tests/cases -type f | LC_ALL=C sort | xargs sha256sum

.PHONY: eco-sources eco-bench eco-bench-released eco-force
eco-force:

# $(call eco_sum,COMMANDS): the target takes the output of COMMANDS only when it differs
define eco_sum
	@mkdir -p $(@D)
	@{ $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call eco_tree,DIR,RTL_PATCH): rtl/ and tb/ copied and patched, with the models and cases linked
define eco_tree
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	ln -s $(CURDIR)/models $(CURDIR)/tests $(1)/
	$(if $(2),$(ECO_PATCH) -d $(1) < $(2))
	$(ECO_PATCH) -d $(1) < $(ECO_BENCH_PATCH)
endef

# patched sources
$(ECO_BUILD)/src.sum: eco-force
	$(call eco_sum,echo "rtl patch: $(ECO_RTL_PATCH)" && sha256sum $(ECO_SOURCES) $(ECO_RTL_PATCH))

$(ECO_BUILD)/src.stamp: $(ECO_BUILD)/src.sum
	$(call eco_tree,$(ECO_DIR)/src,$(ECO_RTL_PATCH))
	cp $< $@

eco-sources: $(ECO_BUILD)/src.stamp

# every run of tb/bench.sh on the patched sources
$(ECO_BUILD)/bench.sum: $(ECO_BUILD)/src.sum eco-force
	$(call eco_sum,cat $(ECO_BUILD)/src.sum && $(ECO_BENCH_DATA))

$(ECO_BUILD)/bench.stamp: $(ECO_BUILD)/bench.sum $(ECO_BUILD)/src.stamp
	rm -f $@
	cd $(ECO_DIR)/src && BENCH_DIR=$(ECO_DIR)/bench tb/bench.sh > $(ECO_DIR)/bench.log 2>&1 || \
	  { cat $(ECO_DIR)/bench.log; exit 1; }
	cp $< $@

eco-bench: $(ECO_BUILD)/bench.stamp
	@cat $(ECO_BUILD)/bench.log

# the new runs on the released RTL with the test patch alone; a run expected to fail must
# report its walk and end with the bench's own BENCH FAIL after a FAIL line, so that a
# crash, a time-out or a run cut short counts as wrong
$(ECO_BUILD)/released.sum: eco-force
	$(call eco_sum,echo $(ECO_PASS_RUNS) / $(ECO_FAIL_RUNS) && sha256sum $(ECO_SOURCES) && $(ECO_BENCH_DATA))

$(ECO_BUILD)/released.stamp: $(ECO_BUILD)/released.sum
	rm -f $@
	$(call eco_tree,$(ECO_DIR)/released,)
	rm -rf $(ECO_DIR)/released-bench
	@cd $(ECO_DIR)/released && BENCH_DIR=$(ECO_DIR)/released-bench tb/bench.sh $(ECO_PASS_RUNS) $(ECO_FAIL_RUNS) \
	  > $(ECO_DIR)/released.log 2>&1; \
	index=0; wrong=0; expected=pass; \
	for run in $(ECO_PASS_RUNS) / $(ECO_FAIL_RUNS); do \
	  if [ "$$run" = / ]; then expected=fail; continue; fi; \
	  index=$$((index + 1)); \
	  log=$(ECO_DIR)/released-bench/run$$index.log; \
	  verdict=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	  if [ $$expected = pass ]; then \
	    [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	  else \
	    case "$$verdict" in "BENCH FAIL:"*) grep -q '^FAIL at' $$log && grep -q '^walk ' $$log ;; *) false ;; esac; \
	  fi && judged=as-expected || { judged=WRONG; wrong=$$((wrong + 1)); }; \
	  printf '%-36s expected to %s: %-12s %s\n' "$$run" $$expected $$judged "$${verdict:-no verdict}" \
	    >> $(ECO_DIR)/released.log; \
	done; \
	if [ $$wrong -ne 0 ]; then cat $(ECO_DIR)/released.log; exit 1; fi
	cp $< $@

eco-bench-released: $(ECO_BUILD)/released.stamp
	@cat $(ECO_BUILD)/released.log
