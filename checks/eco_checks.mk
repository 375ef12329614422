# PROJECT CHECKS ON THE ECO LAYOUT
# The checks whose base targets name the base layout in their prerequisites or recipes, on the ECO layout in
# build/eco/final instead, with the ECO's list of used spares. Every target here only reads build/eco/final and
# build/flow, names no file of either as a prerequisite, and writes to build/checks_sta/eco alone; a missing input
# fails the check. scripts/own_checks.sh eco runs them with the other checks, which take the ECO's files as variables.
ifndef ECO_CHECKS_READ
ECO_CHECKS_READ = 1

ECO_CHECKS_FINAL = build/eco/final/$(TOP)
ECO_USED_SPARES = build/eco/final/used_spares.txt
ECO_CHECKS_DIR = build/checks_sta/eco

.PHONY: check-floorplan-eco check-floorplan-eco-selftest check-port-clocks-eco-reserved-selftest check-views-eco \
        check-views-eco-selftest spare-map-eco

# Fails, naming the first file, unless every file given exists and is not empty.
eco_inputs = for file in $(1); do test -s $$file || { echo "CHECK eco_inputs FAIL no file $$file"; exit 1; }; done

# FLOORPLAN AND SCAN TARGETS
# The floorplan check in the router on the ECO's DEF, the used spare flip-flops counted with the chained flops.
check-floorplan-eco:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).def $(ECO_USED_SPARES) $(MEMORY_LIST))
	CHECK_DEF=$(ECO_CHECKS_FINAL).def CHECK_USED_SPARES=$(ECO_USED_SPARES) \
	  $(call pnr_check_command,flow/check_floorplan.tcl,$(ECO_CHECKS_DIR)/check_floorplan.log,$(CHECKS_THREADS)) || \
	  (grep -E "VIOLATION|CHECK|Error" $(ECO_CHECKS_DIR)/check_floorplan.log; exit 1)
	@grep -E "^CHECK" $(ECO_CHECKS_DIR)/check_floorplan.log

# Passes only when the check fails on a copy of the ECO's DEF with a moved pin, read with a copy of the used list that
# leaves out one used spare flip-flop, and reports both. The copies are removed afterwards.
check-floorplan-eco-selftest:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).def $(ECO_USED_SPARES) $(MEMORY_LIST))
	tclsh tests/cases/move_pin.tcl $(ECO_CHECKS_FINAL).def $(ECO_CHECKS_DIR)/moved_pin.def
	python3 tests/cases/drop_used_spare.py $(ECO_USED_SPARES) $(ECO_CHECKS_DIR)/floorplan_used_short.txt --kind dff \
	  > $(ECO_CHECKS_DIR)/floorplan_used.damage
	@cat $(ECO_CHECKS_DIR)/floorplan_used.damage
	@if CHECK_DEF=$(ECO_CHECKS_DIR)/moved_pin.def CHECK_USED_SPARES=$(ECO_CHECKS_DIR)/floorplan_used_short.txt \
	  $(call pnr_check_command,flow/check_floorplan.tcl,$(ECO_CHECKS_DIR)/floorplan_selftest.log,$(CHECKS_THREADS)); then \
	  rm -f $(ECO_CHECKS_DIR)/moved_pin.def; echo "floorplan check passed a moved pin and a used spare flop left out of the list"; exit 1; fi
	@rm -f $(ECO_CHECKS_DIR)/moved_pin.def
	@grep "^VIOLATION pin seq_valid is on the north edge" $(ECO_CHECKS_DIR)/floorplan_selftest.log || \
	  (tail -20 $(ECO_CHECKS_DIR)/floorplan_selftest.log; echo "floorplan check missed the moved pin"; exit 1)
	@flop=$$(awk '{print $$2}' $(ECO_CHECKS_DIR)/floorplan_used.damage); \
	grep "^VIOLATION spare flop $$flop has its SI on .*not tied low" $(ECO_CHECKS_DIR)/floorplan_selftest.log || \
	  (tail -20 $(ECO_CHECKS_DIR)/floorplan_selftest.log; echo "floorplan check missed the used spare flop $$flop left out of the list"; exit 1)
	@echo "floorplan check caught the moved pin and the used spare flop left out of the list"

# CLOCK INSERTION AT THE PORT REGISTERS
# check-port-clocks runs on the ECO's DEF and SPEF with PORT_CLOCKS_RESERVED=none: release 1.4 records the reserved
# bits seq_data[23:19] in LINK_STATUS, so they are connected. Passes only when the SS session on the ECO layout fails
# with release 1.3's reserved bits, naming the connected bits.
check-port-clocks-eco-reserved-selftest:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).def $(ECO_CHECKS_FINAL).spef $(MEMORY_LIST))
	@if CHECK_DEF=$(ECO_CHECKS_FINAL).def CHECK_SPEF=$(ECO_CHECKS_FINAL).spef CHECK_CORNER=SS \
	  CHECK_OUT=$(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.txt CHECK_RESERVED_PORTS= \
	  $(call pnr_check_command,checks/port_clocks.tcl,$(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.log,$(CHECKS_THREADS)); then \
	  echo "port clock check passed the connected reserved bits on release 1.3's list"; exit 1; fi
	@grep -E "^ERROR port seq_data\[19\] is listed as reserved but is connected" $(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.log || \
	  (grep -E "^(CHECK|ERROR)" $(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.log || tail -20 $(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.log; \
	   echo "port clock check failed for another reason than the connected reserved bits"; exit 1)
	@grep "^CHECK" $(ECO_CHECKS_DIR)/port_clocks_reserved_selftest.log
	@echo "port clock check caught the reserved bits connected on the ECO layout"

# VIEWS
# The ECO's abstract and timing models read as the top reads them (make eco-views writes them).
ECO_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ECO_CHECKS_FINAL)_$(corner).lib)
check-views-eco:
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).lef $(ECO_VIEW_LIBS))
	$(READ_VIEWS) --lef $(ECO_CHECKS_FINAL).lef $(foreach lib,$(ECO_VIEW_LIBS),--lib $(lib))

# Passes only when the reading fails on a copy of the ECO's abstract with one pin moved to another edge.
check-views-eco-selftest:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).lef $(ECO_VIEW_LIBS))
	python3 tests/cases/move_lef_pin.py $(ECO_CHECKS_FINAL).lef $(ECO_CHECKS_DIR)/moved_pin.lef
	@if $(READ_VIEWS) --lef $(ECO_CHECKS_DIR)/moved_pin.lef $(foreach lib,$(ECO_VIEW_LIBS),--lib $(lib)) > $(ECO_CHECKS_DIR)/views_selftest.log 2>&1; then \
	  cat $(ECO_CHECKS_DIR)/views_selftest.log; echo "views reading passed a pin moved to another edge"; exit 1; \
	else grep "^FAIL" $(ECO_CHECKS_DIR)/views_selftest.log; echo "views reading caught the moved pin"; fi

# SPARE MAP
# The Spare cells section of the integration notes for the ECO layout, the used spares marked.
spare-map-eco:
	@$(call eco_inputs,$(ECO_CHECKS_FINAL).def $(ECO_USED_SPARES))
	@$(MAKE) --no-print-directory spare-map SPARES_DEF=$(ECO_CHECKS_FINAL).def SPARES_USED=$(ECO_USED_SPARES) \
	  SPARE_MAP_TARGET=spare-map-eco SPARE_MAP_RST=$(or $(ECO_SPARE_MAP_RST),build/spare_map_eco.rst)

endif
