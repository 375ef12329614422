# PROJECT CHECKS ON THE ROUTED DESIGN
# Included from the Makefile, which gives FLOW_DIR, FINAL, MEMORY_LIST, FLOW_HOME and PLATFORM_DIR.
# Everything these checks write goes to build/checks_sta/; none of them touches the flow's results.

STA_CHECKS_DIR = build/checks_sta
# Static timing uses at most four threads, beside any flow or sign-off run on the machine.
CHECKS_THREADS ?= 4
PORT_CLOCK_CORNERS = SS FF TT
PORT_CLOCK_RESULTS = $(foreach corner,$(PORT_CLOCK_CORNERS),$(STA_CHECKS_DIR)/port_clocks_$(corner).txt)

.PHONY: check-slvt check-slvt-selftest check-port-clocks check-port-clocks-selftest port-clocks-table check-outline \
        check-outline-selftest check-spares check-spares-selftest spare-map

# SLVT SHARE
# At most 28% of the standard logic cells are SLVT; physical-only cells and macros are counted apart.
SLVT_NETLIST ?= $(FINAL).v
check-slvt:
	python3 checks/slvt_share.py --memories $(MEMORY_LIST) $(SLVT_NETLIST)

# Passes only when the check fails on a hand-written netlist with 3 of 10 cells SLVT, and on one with a cell of no
# known flavour.
check-slvt-selftest:
	@mkdir -p $(STA_CHECKS_DIR)
	@if python3 checks/slvt_share.py tests/cases/slvt_share_over.v > $(STA_CHECKS_DIR)/slvt_selftest_over.log 2>&1; then \
	  cat $(STA_CHECKS_DIR)/slvt_selftest_over.log; echo "slvt check passed 3 of 10 cells SLVT"; exit 1; fi
	@grep -q "^CHECK slvt_share FAIL .*above the limit" $(STA_CHECKS_DIR)/slvt_selftest_over.log || \
	  (cat $(STA_CHECKS_DIR)/slvt_selftest_over.log; echo "slvt check failed for another reason than the share"; exit 1)
	@grep "^CHECK" $(STA_CHECKS_DIR)/slvt_selftest_over.log
	@if python3 checks/slvt_share.py tests/cases/slvt_unknown_cell.v > $(STA_CHECKS_DIR)/slvt_selftest_unknown.log 2>&1; then \
	  cat $(STA_CHECKS_DIR)/slvt_selftest_unknown.log; echo "slvt check passed a cell of no flavour"; exit 1; fi
	@grep -q "^CHECK slvt_share FAIL .*unparsed" $(STA_CHECKS_DIR)/slvt_selftest_unknown.log || \
	  (cat $(STA_CHECKS_DIR)/slvt_selftest_unknown.log; echo "slvt check failed for another reason than the unknown cell"; exit 1)
	@grep "^CHECK" $(STA_CHECKS_DIR)/slvt_selftest_unknown.log
	@echo "slvt check caught the SLVT share above 28% and the cell of no flavour"

# CLOCK INSERTION AT THE PORT REGISTERS
# One timing session per corner on the routed DEF and SPEF, one after the other, then the judgment over all three
# against the table in doc/integration.rst. Every corner runs even when one fails, and the judgment fails then.
# The sessions run in the router. PORT_CLOCKS_DEF and PORT_CLOCKS_SPEF name another layout, STA_CHECKS_DIR another
# folder for the results; PORT_CLOCKS_RESERVED input bits that must stay unconnected ("none": every input is read,
# as from release 1.4 on).
PORT_CLOCKS_DEF ?= $(FINAL).def
PORT_CLOCKS_SPEF ?= $(FINAL).spef
PORT_CLOCKS_DOC ?= doc/integration.rst
PORT_CLOCKS_RESERVED ?= none
define port_clock_session
CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_CORNER=$(3) CHECK_OUT=$(4) CHECK_RESERVED_PORTS="$(PORT_CLOCKS_RESERVED)" \
  $(call pnr_check_command,checks/port_clocks.tcl,$(5),$(CHECKS_THREADS))
endef

check-port-clocks:
	@mkdir -p $(STA_CHECKS_DIR)
	@for file in $(PORT_CLOCKS_DEF) $(PORT_CLOCKS_SPEF); do \
	  test -s $$file || { echo "CHECK port_clocks FAIL no file $$file"; exit 1; }; \
	done
	@for corner in $(PORT_CLOCK_CORNERS); do \
	  $(call port_clock_session,$(PORT_CLOCKS_DEF),$(PORT_CLOCKS_SPEF),$$corner,$(STA_CHECKS_DIR)/port_clocks_$$corner.txt,$(STA_CHECKS_DIR)/port_clocks_$$corner.log); \
	  grep -E "^(CHECK|ERROR|GROUP)" $(STA_CHECKS_DIR)/port_clocks_$$corner.log || tail -5 $(STA_CHECKS_DIR)/port_clocks_$$corner.log; \
	done
	python3 checks/port_clocks.py judge --doc $(PORT_CLOCKS_DOC) $(PORT_CLOCK_RESULTS)

# The section of doc/integration.rst, from the results of the last check-port-clocks; name the run with LAYOUT.
LAYOUT ?= the current layout
port-clocks-table:
	@python3 checks/port_clocks.py table --layout "$(LAYOUT)" $(if $(filter none,$(PORT_CLOCKS_RESERVED)),--reserved-connected) \
	  $(PORT_CLOCK_RESULTS)

# Passes only when the check fails on the stitched design before the clock tree (the last DEF of the CI flow), for the missing tree.
PORT_CLOCKS_SELFTEST_DEF ?= $(FLOW_DIR)/6_scan_chains.def
check-port-clocks-selftest:
	@mkdir -p $(STA_CHECKS_DIR)
	@if $(call port_clock_session,$(PORT_CLOCKS_SELFTEST_DEF),none,SS,$(STA_CHECKS_DIR)/port_clocks_selftest.txt,$(STA_CHECKS_DIR)/port_clocks_selftest.log); then \
	  grep -E "^(CHECK|GROUP)" $(STA_CHECKS_DIR)/port_clocks_selftest.log; echo "port clock check passed a design without a clock tree"; exit 1; fi
	@grep -E "^ERROR .*(no clock tree|not propagated)" $(STA_CHECKS_DIR)/port_clocks_selftest.log || \
	  (grep -E "^(CHECK|ERROR)" $(STA_CHECKS_DIR)/port_clocks_selftest.log || tail -20 $(STA_CHECKS_DIR)/port_clocks_selftest.log; \
	   echo "port clock check failed for another reason than the missing tree"; exit 1)
	@grep "^CHECK" $(STA_CHECKS_DIR)/port_clocks_selftest.log
	@echo "port clock check caught the design without a clock tree"

# EVERY SHAPE INSIDE THE OUTLINE
# The special nets and pins of the DEF, the abstract's pins and obstructions and the GDS, against the die of the DEF.
# OUTLINE_LEF and OUTLINE_GDS may be empty, as on the CI flow's DEF.
OUTLINE_DEF ?= $(FINAL).def
OUTLINE_LEF ?= $(FINAL).lef
OUTLINE_GDS ?= $(FINAL).gds
OUTLINE = python3 checks/outline.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
check-outline:
	$(OUTLINE) --def $(OUTLINE_DEF) $(if $(OUTLINE_LEF),--lef $(OUTLINE_LEF)) $(if $(OUTLINE_GDS),--gds $(OUTLINE_GDS))

# Passes only when the check fails on a small block whose rails, pins, obstructions and GDS reach beyond its edges
# (tests/cases/outline_over.*), and finds each of them.
check-outline-selftest:
	@mkdir -p $(STA_CHECKS_DIR)
	@python3 tests/cases/outline_over_gds.py $(STA_CHECKS_DIR)/outline_over.gds
	@if $(OUTLINE) --def tests/cases/outline_over.def --lef tests/cases/outline_over.lef --gds $(STA_CHECKS_DIR)/outline_over.gds \
	  > $(STA_CHECKS_DIR)/outline_selftest.log 2>&1; then \
	  cat $(STA_CHECKS_DIR)/outline_selftest.log; echo "outline check passed shapes beyond the outline"; exit 1; fi
	@for source in "def special nets M2" "def pins M5" "lef pins M9" "lef obstructions M1" "gds outline_over 20/0"; do \
	  grep -q "^OUTSIDE $$source:" $(STA_CHECKS_DIR)/outline_selftest.log || \
	  { cat $(STA_CHECKS_DIR)/outline_selftest.log; echo "outline check missed the $$source beyond the outline"; exit 1; }; \
	done
	@grep "^CHECK" $(STA_CHECKS_DIR)/outline_selftest.log
	@echo "outline check caught the rail, pin, obstruction and GDS shapes beyond the outline"

# SPARE CELLS
# The spare cells against their conventions: share of the standard-cell area, distance from any cell to a cluster,
# keep-outs, grid, mix, ties, clock, open inputs, unconnected outputs, FIXED. The memory LEFs are listed by the shell
# when the recipe runs, as the setup stage writes them. SPARES_USED names the list of spares an ECO has taken
# ("<spare instance> <ECO cell>" a line): those are functional cells, left out of the rules of the free ones.
SPARES_DEF ?= $(FINAL).def
SPARES_USED ?=
SPARES_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_DIR)/memories/lef/*.lef
SPARE_MAP = python3 scripts/spare_map.py --lef $(SPARES_LEFS)
check-spares:
	$(SPARE_MAP) --def $(SPARES_DEF) $(if $(SPARES_USED),--used $(SPARES_USED))

# Passes only when the check fails on a copy of SPARES_DEF with one spare input taken off its tie net and one cluster
# moved into a macro's halo (tests/cases/damage_spares.py), and reports both. The copy is removed afterwards.
# With SPARES_USED, the check must also fail on SPARES_DEF with a copy of the list that leaves out one used spare
# flip-flop, and report that spare.
check-spares-selftest:
	@mkdir -p $(STA_CHECKS_DIR)
	@python3 tests/cases/damage_spares.py $(SPARES_DEF) $(STA_CHECKS_DIR)/spares_damaged.def --lef $(SPARES_LEFS)
	@if $(SPARE_MAP) --def $(STA_CHECKS_DIR)/spares_damaged.def $(if $(SPARES_USED),--used $(SPARES_USED)) > $(STA_CHECKS_DIR)/spares_selftest.log 2>&1; then \
	  rm -f $(STA_CHECKS_DIR)/spares_damaged.def; cat $(STA_CHECKS_DIR)/spares_selftest.log; \
	  echo "spare check passed a floating spare input and a cluster in a macro's halo"; exit 1; fi
	@rm -f $(STA_CHECKS_DIR)/spares_damaged.def
	@grep -q "^SPARE FAIL open .*floating" $(STA_CHECKS_DIR)/spares_selftest.log || \
	  (cat $(STA_CHECKS_DIR)/spares_selftest.log; echo "spare check missed the floating spare input"; exit 1)
	@grep -q "^SPARE FAIL keepout .*halo of macro" $(STA_CHECKS_DIR)/spares_selftest.log || \
	  (cat $(STA_CHECKS_DIR)/spares_selftest.log; echo "spare check missed the cluster in a macro's halo"; exit 1)
	@grep "^CHECK" $(STA_CHECKS_DIR)/spares_selftest.log
	$(if $(SPARES_USED),@$(spares_used_selftest))
	@echo "spare check caught the floating spare input and the cluster in a macro's halo$(if $(SPARES_USED), and the used spare left out of the list)"

define spares_used_selftest
python3 tests/cases/drop_used_spare.py $(SPARES_USED) $(STA_CHECKS_DIR)/spares_used_short.txt --kind dff \
  > $(STA_CHECKS_DIR)/spares_used.damage || { echo "spare check self-test cannot write the short used list"; exit 1; }; \
cat $(STA_CHECKS_DIR)/spares_used.damage; \
spare=$$(awk '{print $$2}' $(STA_CHECKS_DIR)/spares_used.damage); \
if $(SPARE_MAP) --def $(SPARES_DEF) --used $(STA_CHECKS_DIR)/spares_used_short.txt > $(STA_CHECKS_DIR)/spares_used_selftest.log 2>&1; then \
  cat $(STA_CHECKS_DIR)/spares_used_selftest.log; echo "spare check passed a used spare left out of the used list"; exit 1; fi; \
grep -E "^SPARE FAIL [a-z]+ $$spare/" $(STA_CHECKS_DIR)/spares_used_selftest.log || \
  { cat $(STA_CHECKS_DIR)/spares_used_selftest.log; echo "spare check failed for another reason than the used spare $$spare"; exit 1; }; \
grep "^CHECK" $(STA_CHECKS_DIR)/spares_used_selftest.log
endef

# The Spare cells section of the integration notes, from SPARES_DEF (with SPARES_USED, the used spares marked); fails,
# after writing it, when the check fails. SPARE_MAP_TARGET is the command that the section names.
SPARE_MAP_RST ?= build/spare_map.rst
SPARE_MAP_TARGET ?= spare-map
spare-map:
	@mkdir -p $(dir $(SPARE_MAP_RST))
	$(SPARE_MAP) --def $(SPARES_DEF) $(if $(SPARES_USED),--used $(SPARES_USED)) --rst $(SPARE_MAP_RST) --target "$(SPARE_MAP_TARGET)"
