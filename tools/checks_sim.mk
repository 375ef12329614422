# PROJECT CHECKS IN THE EVENT SIMULATOR (poppy)
# Scan shift through every chain of a stitched netlist, and the short four-state reset simulation
# of the RTL and of gate netlists. Run from the repository root:
#
#   make -f tools/checks_sim.mk check-scan-flush [SCAN_NETLIST=build/flow/6_scan_chains.v] [SCAN_USED=USED]
#   make -f tools/checks_sim.mk check-scan-flush-ci
#   make -f tools/checks_sim.mk check-scan-flush-selftest
#   make -f tools/checks_sim.mk check-reset-x [RESET_NETLIST=build/flow/1_synth.v] [RESET_RTL_FILES=rtl/files.f]
#   make -f tools/checks_sim.mk check-reset-x-selftest
#
# Every result goes to build/checks_sim/; the netlists and the kit are only read. Each target ends
# with a line CHECK <name> PASS|FAIL and fails when the check can't run (missing netlist, compile
# error, simulator crash, time-out). poppy runs with at most CHECKS_THREADS threads. SCAN_USED names
# the list of spares an ECO has taken ("<spare instance> <ECO cell>" a line): its spare flops are
# registers on the chains, the other spare flops stay outside them.

SIM_CHECKS_DIR ?= build/checks_sim
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
SCAN_NETLIST ?= build/flow/final/fse_table_stage.v
SCAN_NETLIST_CI ?= build/flow/6_scan_chains.v
SCAN_USED ?=
RESET_NETLIST ?= build/flow/final/fse_table_stage.v
RESET_RTL_FILES ?= rtl/files.f
SELFTEST_CHAIN ?= 7
SELFTEST_POSITION ?= 1000

CHECKS_SIM = timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps
# Gate netlists run from X with zero-delay cell models: specify paths and timing checks off.
CHECKS_GATE_OPTIONS = -nospecify

# CELL MODELS
# The kit ships RVT models only. Run-time copies are made for each threshold voltage, with the
# user-defined primitives taken out of every copy and kept once in primitives.v (the kit's files
# repeat them). The kit's clock-gate model (a UDP latch) serves the netlists: this simulator is
# four-state and takes UDPs, and tb/models/ICGx1_ASAP7_75t_L.v exists only for Verilator's sake;
# both give the same results in both checks. dff.v is left out, it repeats the flop models.
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = $(addprefix $(KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_DIR = $(SIM_CHECKS_DIR)/cells
CELL_MODELS = $(CELL_DIR)/primitives.v $(CELL_DIR)/cells_L.v $(CELL_DIR)/cells_R.v $(CELL_DIR)/cells_SL.v
MACRO_MODELS = tb/models/fakeregfile_64x64.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v
GATE_MODELS = $(CELL_MODELS) $(MACRO_MODELS)
TRACE = python3 checks/trace_chains.py
TRACE_LIB = --lib $(CELL_DIR)/cells_R.v $(MACRO_MODELS)

# Work folder of a netlist: its path with / as _
work_of = $(SIM_CHECKS_DIR)/$(1)/$(subst /,_,$(basename $(2)))

.PHONY: check-scan-flush check-scan-flush-ci check-scan-flush-selftest \
        check-reset-x check-reset-x-rtl check-reset-x-gates check-reset-x-selftest check-cell-models
.DELETE_ON_ERROR:

check-scan-flush: check-cell-models
	@$(call scan_flush_run,$(SCAN_NETLIST),$(call work_of,scan_flush,$(SCAN_NETLIST)),$(SCAN_USED))

check-scan-flush-ci: check-cell-models
	@$(call scan_flush_run,$(SCAN_NETLIST_CI),$(call work_of,scan_flush,$(SCAN_NETLIST_CI)))

check-cell-models: $(CELL_MODELS)

$(CELL_DIR)/primitives.v: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@
	@test $$(grep -c '^primitive' $@) -gt 0 || { echo "CHECK cell_models FAIL no primitives in the kit's models"; exit 1; }

$(CELL_DIR)/cells_%.v: $(KIT_CELL_FILES)
	@mkdir -p $(@D)
	cat $(KIT_CELL_FILES) | awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	@test $$(grep -c '^module' $@) -gt 200 || { echo "CHECK cell_models FAIL too few cell models in $@"; exit 1; }

# CHECK 1: SCAN SHIFT THROUGH EVERY CHAIN
# $(1) netlist, $(2) work folder, $(3) used spares list or nothing. The chain trace writes
# chains.svh, which the bench includes.
define scan_flush_run
mkdir -p $(2); rm -f $(2)/chains.svh $(2)/trace.log $(2)/sim.log; \
if [ ! -s $(1) ]; then echo "CHECK scan_flush FAIL no netlist $(1)"; exit 1; fi; \
$(if $(3),if [ ! -s $(3) ]; then echo "CHECK scan_flush FAIL no used spares list $(3)"; exit 1; fi;) \
start=$$(date +%s); \
$(TRACE) $(1) $(TRACE_LIB) $(if $(3),--used $(3)) --svh $(2)/chains.svh --map $(2)/chain_map.txt > $(2)/trace.log 2>&1; code=$$?; \
grep -E '^(chain|BROKEN|TRACE)' $(2)/trace.log | head -40; \
if [ $$code -ne 0 ] || ! grep -q '^TRACE PASS' $(2)/trace.log || [ ! -s $(2)/chains.svh ]; then \
  echo "CHECK scan_flush FAIL $(1): chain trace: $$(grep -m1 'TRACE FAIL' $(2)/trace.log || tail -1 $(2)/trace.log)"; exit 1; fi; \
traced=$$(date +%s); \
$(CHECKS_SIM) $(CHECKS_GATE_OPTIONS) +incdir+$(2) checks/scan_flush_tb.sv $(GATE_MODELS) $(1) \
  --top scan_flush_tb > $(2)/sim.log 2>&1; code=$$?; \
grep -E '^chain|^CHECK' $(2)/sim.log; \
finish=$$(date +%s); \
if [ $$code -eq 124 ]; then echo "CHECK scan_flush FAIL $(1): simulation timed out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
if [ $$code -eq 0 ] && grep -q '^CHECK scan_flush PASS' $(2)/sim.log && ! grep -q '^CHECK scan_flush FAIL' $(2)/sim.log; then \
  echo "CHECK scan_flush PASS $(1): $$(grep -c '^chain' $(2)/trace.log) chains, trace $$((traced - start)) s, simulation $$((finish - traced)) s"; \
else \
  echo "CHECK scan_flush FAIL $(1): simulator exit $$code: $$(grep -m1 -E '^CHECK scan_flush FAIL|[Ee]rror' $(2)/sim.log || tail -1 $(2)/sim.log)"; exit 1; \
fi
endef

# Self-test: two damaged copies of the netlist, one flop of chain SELFTEST_CHAIN each. The check
# must fail on both, each for its own reason: the trace must report the cut scan input, and the
# shift simulation must report the flop whose scan enable is tied low, on that chain alone.
# A third copy ties the scan input of a spare flop (outside the chains) to a constant instead of
# its spare tie-low cell, which the trace must report for that flop. With SCAN_USED, the good
# netlist is traced once more with a copy of the list that leaves out a used spare flop, which
# the trace must report as a spare flop on a chain.
SCAN_SELFTEST = $(SIM_CHECKS_DIR)/scan_flush_selftest

check-scan-flush-selftest: check-cell-models
	@mkdir -p $(SCAN_SELFTEST)
	@( $(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_SELFTEST)/good,$(SCAN_USED)) ) > $(SCAN_SELFTEST)/good.log 2>&1 || \
	  { tail -3 $(SCAN_SELFTEST)/good.log; echo "CHECK scan_flush_selftest FAIL the check fails on the good netlist"; exit 1; }
	@for kind in cut scan_enable; do \
	  python3 tests/cases/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_SELFTEST)/good/chain_map.txt $(SCAN_SELFTEST)/$$kind.v \
	    --kind $$kind --chain $(SELFTEST_CHAIN) --position $(SELFTEST_POSITION) > $(SCAN_SELFTEST)/$$kind.damage || \
	    { echo "CHECK scan_flush_selftest FAIL cannot write the $$kind netlist"; exit 1; }; \
	  cat $(SCAN_SELFTEST)/$$kind.damage; \
	done
	@python3 tests/cases/cut_scan_chain.py $(SCAN_NETLIST) $(SCAN_SELFTEST)/good/chain_map.txt $(SCAN_SELFTEST)/spare.v \
	  --kind spare $(if $(SCAN_USED),--used $(SCAN_USED)) > $(SCAN_SELFTEST)/spare.damage || { echo "CHECK scan_flush_selftest FAIL cannot write the spare netlist"; exit 1; }; \
	cat $(SCAN_SELFTEST)/spare.damage; \
	flop=$$(sed -n 's/.* flop //p' $(SCAN_SELFTEST)/spare.damage); \
	if ( $(call scan_flush_run,$(SCAN_SELFTEST)/spare.v,$(SCAN_SELFTEST)/spare,$(SCAN_USED)) ) > $(SCAN_SELFTEST)/spare.log 2>&1; then \
	  echo "CHECK scan_flush_selftest FAIL the check passed a spare flop whose scan input is not on a spare tie cell"; exit 1; fi; \
	if grep -qF "BROKEN spare flop $$flop has its SI driven by constant" $(SCAN_SELFTEST)/spare.log; then \
	  grep -m1 -F "BROKEN spare flop" $(SCAN_SELFTEST)/spare.log; \
	else tail -5 $(SCAN_SELFTEST)/spare.log; echo "CHECK scan_flush_selftest FAIL the spare flop failed for another reason"; exit 1; fi
	@flop=$$(sed -n 's/.* flop //p' $(SCAN_SELFTEST)/cut.damage); \
	if ( $(call scan_flush_run,$(SCAN_SELFTEST)/cut.v,$(SCAN_SELFTEST)/cut,$(SCAN_USED)) ) > $(SCAN_SELFTEST)/cut.log 2>&1; then \
	  echo "CHECK scan_flush_selftest FAIL the check passed a cut chain"; exit 1; fi; \
	if grep -qF "BROKEN scan input of flop $$flop is driven by constant" $(SCAN_SELFTEST)/cut.log; then \
	  grep -m1 -F "BROKEN scan input of flop" $(SCAN_SELFTEST)/cut.log; grep '^CHECK' $(SCAN_SELFTEST)/cut.log; \
	else tail -5 $(SCAN_SELFTEST)/cut.log; echo "CHECK scan_flush_selftest FAIL the cut chain failed for another reason"; exit 1; fi
	@if ( $(call scan_flush_run,$(SCAN_SELFTEST)/scan_enable.v,$(SCAN_SELFTEST)/scan_enable,$(SCAN_USED)) ) > $(SCAN_SELFTEST)/scan_enable.log 2>&1; then \
	  echo "CHECK scan_flush_selftest FAIL the check passed a flop that does not shift"; exit 1; fi; \
	if grep -q '^TRACE PASS' $(SCAN_SELFTEST)/scan_enable.log && \
	   grep -q '^CHECK scan_flush FAIL 1 of [0-9]* chains: chain $(SELFTEST_CHAIN)$$' $(SCAN_SELFTEST)/scan_enable.log; then \
	  grep -E '^chain +$(SELFTEST_CHAIN) .*compared|^CHECK' $(SCAN_SELFTEST)/scan_enable.log; \
	else tail -5 $(SCAN_SELFTEST)/scan_enable.log; echo "CHECK scan_flush_selftest FAIL the scan enable fault failed for another reason"; exit 1; fi
	$(if $(SCAN_USED),@$(scan_used_selftest))
	@echo "CHECK scan_flush_selftest PASS the check caught the cut chain and the flop that does not shift, on chain $(SELFTEST_CHAIN), and the spare flop off its tie cell$(if $(SCAN_USED),$(comma) and the used spare flop left out of the list)"

comma = ,
define scan_used_selftest
python3 tests/cases/drop_used_spare.py $(SCAN_USED) $(SCAN_SELFTEST)/used_short.txt --kind dff > $(SCAN_SELFTEST)/used.damage || \
  { echo "CHECK scan_flush_selftest FAIL cannot write the short used list"; exit 1; }; \
cat $(SCAN_SELFTEST)/used.damage; \
flop=$$(awk '{print $$2}' $(SCAN_SELFTEST)/used.damage); \
if ( $(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_SELFTEST)/used,$(SCAN_SELFTEST)/used_short.txt) ) > $(SCAN_SELFTEST)/used.log 2>&1; then \
  echo "CHECK scan_flush_selftest FAIL the check passed a used spare flop left out of the used list"; exit 1; fi; \
if grep -qE "BROKEN spare flop $$flop is on a scan chain .* not in the used list" $(SCAN_SELFTEST)/used.log; then \
  grep -m1 -E "BROKEN spare flop $$flop is on a scan chain" $(SCAN_SELFTEST)/used.log; \
else tail -5 $(SCAN_SELFTEST)/used.log; echo "CHECK scan_flush_selftest FAIL the short used list failed for another reason"; exit 1; fi
endef

# CHECK 2: SHORT FOUR-STATE RESET SIMULATION
# $(1) label, $(2) work folder, $(3) sources and options. The scan outputs are counted as test
# data: outside shift mode they show the last flop of each chain, a data register without reset.
define reset_x_run
mkdir -p $(2); rm -f $(2)/sim.log; \
start=$$(date +%s); \
$(CHECKS_SIM) $(3) checks/reset_x_tb.sv --top reset_x_tb > $(2)/sim.log 2>&1; code=$$?; \
finish=$$(date +%s); \
grep -E '^control|^data|^CHECK' $(2)/sim.log | grep -Ev ' unknown +0$$'; \
if [ $$code -eq 124 ]; then echo "CHECK reset_x FAIL $(1): simulation timed out after $(CHECKS_TIMEOUT) s"; exit 1; fi; \
if [ $$code -eq 0 ] && grep -q '^CHECK reset_x PASS' $(2)/sim.log && ! grep -q '^CHECK reset_x FAIL' $(2)/sim.log; then \
  echo "CHECK reset_x PASS $(1): control outputs known after reset, $$((finish - start)) s"; \
else \
  echo "CHECK reset_x FAIL $(1): simulator exit $$code: $$(grep -m1 -E '^CHECK reset_x FAIL|[Ee]rror' $(2)/sim.log || tail -1 $(2)/sim.log)"; exit 1; \
fi
endef


check-reset-x: check-reset-x-rtl check-reset-x-gates

# The file list names its files from the repository root or from its own folder; the run reads a copy with every
# name resolved.
check-reset-x-rtl:
	@mkdir -p $(SIM_CHECKS_DIR)/reset_x/rtl
	@test -s $(RESET_RTL_FILES) || { echo "CHECK reset_x FAIL no file list $(RESET_RTL_FILES)"; exit 1; }
	@for file in $$(sed -e 's/#.*//' -e 's://.*::' $(RESET_RTL_FILES)); do \
	  if [ -f $$file ]; then echo $$file; elif [ -f $(dir $(RESET_RTL_FILES))$$file ]; then echo $(dir $(RESET_RTL_FILES))$$file; \
	  else echo "CHECK reset_x FAIL $$file of $(RESET_RTL_FILES) not found" >&2; exit 1; fi; \
	done > $(SIM_CHECKS_DIR)/reset_x/rtl/files.f
	@$(call reset_x_run,$(if $(filter rtl/files.f,$(RESET_RTL_FILES)),rtl,$(RESET_RTL_FILES)),$(SIM_CHECKS_DIR)/reset_x/rtl,tb/models/*.v -f $(SIM_CHECKS_DIR)/reset_x/rtl/files.f)

check-reset-x-gates: check-cell-models
	@if [ ! -s $(RESET_NETLIST) ]; then echo "CHECK reset_x FAIL no netlist $(RESET_NETLIST)"; exit 1; fi
	@$(call reset_x_run,$(RESET_NETLIST),$(call work_of,reset_x,$(RESET_NETLIST)),$(CHECKS_GATE_OPTIONS) $(GATE_MODELS) $(RESET_NETLIST))

# Self-test: the RTL with the reset of the streamer's beat-done flags (behind tbl_valid) removed.
# The check must fail, naming tbl_valid as unknown.
RESET_SELFTEST = $(SIM_CHECKS_DIR)/reset_x_selftest

check-reset-x-selftest:
	@mkdir -p $(RESET_SELFTEST)
	@python3 tests/cases/drop_tbl_valid_reset.py rtl/files.f $(RESET_SELFTEST)/rtl || \
	  { echo "CHECK reset_x_selftest FAIL cannot write the damaged RTL"; exit 1; }
	@if ( $(call reset_x_run,damaged rtl,$(RESET_SELFTEST),tb/models/*.v -f $(RESET_SELFTEST)/rtl/files.f) ) > $(RESET_SELFTEST)/check.log 2>&1; then \
	  echo "CHECK reset_x_selftest FAIL the check passed the RTL without the reset"; exit 1; fi; \
	if grep -q '^control tbl_valid .*unknown *[1-9]' $(RESET_SELFTEST)/check.log && \
	   grep -q '^CHECK reset_x FAIL damaged rtl: .*unknown or wrong:.* tbl_valid' $(RESET_SELFTEST)/check.log; then \
	  grep -E '^control tbl_valid|^CHECK' $(RESET_SELFTEST)/check.log; \
	  echo "CHECK reset_x_selftest PASS the check named tbl_valid unknown without its reset"; \
	else tail -5 $(RESET_SELFTEST)/check.log; echo "CHECK reset_x_selftest FAIL the damaged RTL failed for another reason"; exit 1; fi
