# PATCHED BENCH
# The base bench built as tb/bench.mk builds it, from the patched copy in build/eco/src, into build/eco/tb, and its
# twelve runs with the base's phases and the phase link_status of release 1.4 in ring_config.
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)
ECO_BENCH_ALSO_ring_config := +also=link_status
ECO_BENCH_ALSO_CASE = case $$run in $(foreach run,$(BENCH_RUNS),$(if $(BENCH_ALSO_$(run))$(ECO_BENCH_ALSO_$(run)),($(run)) also="$(strip $(BENCH_ALSO_$(run)) $(ECO_BENCH_ALSO_$(run)))";;)) (*) also="";; esac

.PHONY: eco-bench

# The copy's file list names its files from its own folder, so the sources are passed as eco.mk resolves them.
$(ECO_BENCH_BINARY): $(ECO_DIR)/src.done
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -DBENCH_PROBES -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) -Mdir $(ECO_BENCH_DIR)/obj \
	  $(wildcard $(ECO_SRC)/tb/models/*.v) $(ECO_RTL_SOURCES) $(ECO_SRC)/tb/fse_table_model.sv \
	  $(ECO_SRC)/tb/fse_table_stage_tb.sv > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(ECO_BENCH_DIR)/build.log; exit 1; }

eco-bench: $(ECO_BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  $(ECO_BENCH_ALSO_CASE); \
	  $(ECO_BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) $$also +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep '^FIGURE' $$log | sed "s/^/$$run: /"; \
	  if [ "$$($(call BENCH_VERDICT,$$log))" = pass ]; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
