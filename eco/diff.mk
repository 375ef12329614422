# NETLIST COMPARISON
# The patched netlist against the base, register by register, before the ECO touches the layout: the registers that
# release 1.4 adds (eco/expected_registers.txt), their supports and clocks in $(ECO_DIR)/eco_diff.json, and no other
# change of support or clock. Included from eco/eco.mk, which gives ECO_DIR and ECO_NETLIST.
ECO_DIFF = python3 scripts/eco_diff.py --expectations eco/expected_registers.txt --memories $(MEMORY_LIST)
ECO_DIFF_EXTRA = $(ECO_DIR)/eco_diff_extra.v

.PHONY: eco-diff eco-diff-selftest

# The ECO stage takes the report as an input, so a failed comparison, which leaves no report, stops it.
eco-diff: $(ECO_DIR)/eco_diff.json
$(ECO_DIR)/eco_diff.json: $(NETLIST) $(ECO_NETLIST) scripts/eco_diff.py eco/expected_registers.txt
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_DIFF) --report $@ $(NETLIST) $(ECO_NETLIST) > $(ECO_DIR)/logs/eco_diff.log 2>&1; \
	status=$$?; cat $(ECO_DIR)/logs/eco_diff.log; exit $$status

# Passes only when the check fails on the base netlist given as the patched one, naming the nine missing registers,
# and on a copy of the patched netlist with a register added in front of another's D (tests/cases/eco_extra_register.py),
# naming that register. The copy is removed afterwards.
eco-diff-selftest: $(NETLIST) $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/logs
	@if $(ECO_DIFF) --report $(ECO_DIR)/eco_diff_unpatched.json $(NETLIST) $(NETLIST) > $(ECO_DIR)/logs/eco_diff_unpatched.log 2>&1; then \
	  cat $(ECO_DIR)/logs/eco_diff_unpatched.log; echo "eco diff check passed the unpatched netlist"; exit 1; fi
	@for register in $$(awk '$$1 == "new" {print $$2}' eco/expected_registers.txt); do \
	  grep "^CHECK eco_diff FAIL .*expected registers missing" $(ECO_DIR)/logs/eco_diff_unpatched.log | grep -qF "$$register" || \
	  { tail -3 $(ECO_DIR)/logs/eco_diff_unpatched.log; echo "eco diff check did not name the missing $$register"; exit 1; }; \
	done
	@grep "^CHECK" $(ECO_DIR)/logs/eco_diff_unpatched.log
	@echo "eco diff check caught the unpatched netlist and its nine missing registers"
	@python3 tests/cases/eco_extra_register.py $(ECO_NETLIST) $(ECO_DIFF_EXTRA)
	@if $(ECO_DIFF) --report $(ECO_DIR)/eco_diff_extra.json $(NETLIST) $(ECO_DIFF_EXTRA) > $(ECO_DIR)/logs/eco_diff_extra.log 2>&1; then \
	  rm -f $(ECO_DIFF_EXTRA); cat $(ECO_DIR)/logs/eco_diff_extra.log; echo "eco diff check passed an extra register"; exit 1; fi
	@rm -f $(ECO_DIFF_EXTRA)
	@grep -q "^CHECK eco_diff FAIL .*unexpected registers: u_stage_b.u_streamer.desc_hold\[3\]" $(ECO_DIR)/logs/eco_diff_extra.log || \
	  (tail -3 $(ECO_DIR)/logs/eco_diff_extra.log; echo "eco diff check did not name the extra register"; exit 1)
	@grep -q "^CHECK eco_diff FAIL .*changed: .*register u_stage_b.u_streamer.desc_data\[3\]" $(ECO_DIR)/logs/eco_diff_extra.log || \
	  (tail -3 $(ECO_DIR)/logs/eco_diff_extra.log; echo "eco diff check missed the new source of desc_data[3]"; exit 1)
	@grep "^CHECK" $(ECO_DIR)/logs/eco_diff_extra.log
	@echo "eco diff check caught the extra register u_stage_b.u_streamer.desc_hold[3] and the new source of desc_data[3]"
