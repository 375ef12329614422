# EVENT SIMULATOR RUNS
SIM_FILE_LIST := $(BENCH_DIR)/sim_files.f

.PHONY: bench-sim

$(SIM_FILE_LIST): $(BENCH_SOURCES) $(BENCH_MODELS) rtl/files.f
	mkdir -p $(BENCH_DIR)
	{ for model in $(BENCH_MODELS); do echo $$model; done; cat rtl/files.f; \
	  for source in $(BENCH_SOURCES); do echo $$source; done; } > $@

bench-sim: $(SIM_FILE_LIST)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim_$$run.log; \
	  $(BENCH_ALSO_CASE); \
	  poppy sim -f $(SIM_FILE_LIST) --top $(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) $$also \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m1 'ERROR\|BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
