# RELEASE 1.4 ECO
# Release 1.3's RTL and scripts build the base layout in build/flow as before. The ECO applies the patches below to
# a copy of rtl/, tb/ and model/ in build/eco/src, synthesizes the copy in build/eco/synth, and changes the base's
# routed database by metal only (eco/link_status.tcl). Nothing here writes to build/flow.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES = $(ECO_SRC)/rtl/files.f
# The copy's file list names its files from its own folder, so none resolves to the base's.
ECO_RTL_SOURCES = $(shell for file in $$(sed -e 's/\#.*//' -e 's://.*::' $(ECO_RTL_FILES) 2>/dev/null); do \
                    if [ -f $(ECO_SRC)/rtl/$$file ]; then echo $(ECO_SRC)/rtl/$$file; else echo $$file; fi; done)
ECO_NETLIST = $(ECO_DIR)/1_synth.v

.PHONY: eco-sources eco-synth

define eco_stamp
$(ECO_DIR)/$(1).inputs: $(3) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCHED COPY
$(eval $(call eco_stamp,src,eco/eco.mk $(ECO_PATCHES) $(shell find rtl tb model -type f | sort)))
eco-sources: $(ECO_DIR)/src.done
$(ECO_DIR)/src.done: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch_file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch_file || exit 1; done
	@# Files that the patches leave as they were keep their place, so a run that reads the copy is not disturbed.
	mkdir -p $(ECO_SRC)
	rsync -a --checksum --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

# PATCHED SYNTHESIS
$(eval $(call eco_stamp,synth,$$(ECO_RTL_FILES) $$(ECO_RTL_SOURCES) tools/synth.tcl tools/eco.mk $(FUNC_SDC) constraints/common.sdc $(MEMORY_LIST),$(ECO_DIR)/src.done $(MEMORY_LIST)))
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DIR)/synth.inputs | $(MEMORY_LIST)
	@mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	$(call eco_synth_command,$(ECO_DIR)/synth) > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area" $(ECO_DIR)/logs/1_synth.log
	cp $(ECO_DIR)/synth/netlist.v $@

# The patched bench's runs, and the netlist comparison that the ECO stage starts with.
-include eco/bench.mk eco/diff.mk

# BASE CHECK
# The ECO is drawn on run 35's routed layout: the stage stops unless the rebuilt base DEF has that layout's SHA-256.
eco_base_check = echo "$$(cat eco/base_def.sha256)  $(1)" | sha256sum --check --status || \
                 { echo "ECO STOP $(1) differs from the base layout (SHA-256 $$(cut -c1-16 eco/base_def.sha256)...)"; exit 1; }

# Passes only when the check stops on a copy of the base DEF with one coordinate moved by one unit.
eco-base-selftest: $(FINAL).def
	@mkdir -p $(ECO_DIR)/selftest
	@sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(FINAL).def > $(ECO_DIR)/selftest/changed_base.def
	@if ( $(call eco_base_check,$(ECO_DIR)/selftest/changed_base.def) ) > $(ECO_DIR)/selftest/base.log 2>&1; then \
	  rm -f $(ECO_DIR)/selftest/changed_base.def; echo "base check passed a changed base DEF"; exit 1; fi
	@rm -f $(ECO_DIR)/selftest/changed_base.def
	@grep "^ECO STOP" $(ECO_DIR)/selftest/base.log
	@echo "base check caught the changed base DEF"

# ECO LAYOUT
# The spares take the logic of eco/link_status.eco by metal alone; the stage writes the routed database, DEF, netlist
# and SPEF in build/eco/final, with the list of used spares.
ECO_FINAL = $(ECO_DIR)/final/$(TOP)
ECO_SCRIPT_ENV = FLOW_DIR=$(ECO_DIR) ECO_BASE=$(FINAL).odb ECO_NETLIST=eco/link_status.eco
$(eval $(call eco_stamp,layout,$(FLOW_COMMON) flow/stage_report.tcl flow/func_sdc.tcl $(FUNC_SDC) constraints/common.sdc eco/link_status.tcl eco/link_status.eco eco/base_def.sha256 $(FINAL).def $(ECO_DIR)/eco_diff.json,$(FINAL).def $(ECO_DIR)/eco_diff.json))
eco-layout: $(ECO_FINAL).def
$(ECO_FINAL).def: $(ECO_DIR)/layout.inputs
	@$(call eco_base_check,$(FINAL).def)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_SCRIPT_ENV) $(call pnr_command,eco/link_status.tcl,$(ECO_DIR)/logs/eco.log) > /dev/null 2>&1 || (tail -30 $(ECO_DIR)/logs/eco.log; exit 1)
	@grep -E "^(ECO|CHECK|ROUTE|STAGE|TIMING)" $(ECO_DIR)/logs/eco.log | grep -v "free spares"

# Passes only when the clock check stops on a flag moved to the snapshot's leaf.
eco-clock-selftest: $(ECO_DIR)/eco_diff.json
	@mkdir -p $(ECO_DIR)/selftest
	@if ECO_SELFTEST=wrong_leaf FLOW_DIR=$(ECO_DIR)/selftest ECO_BASE=$(FINAL).odb ECO_NETLIST=eco/link_status.eco \
	  $(call pnr_command,eco/link_status.tcl,$(ECO_DIR)/selftest/clock.log) > /dev/null 2>&1; then \
	  echo "clock check passed a flag on the snapshot's leaf"; exit 1; fi
	@grep -q "^ERROR flag_ll .* clocks no register of u_intake.in_valid" $(ECO_DIR)/selftest/clock.log || \
	  (tail -5 $(ECO_DIR)/selftest/clock.log; echo "clock check failed for another reason than the moved flag"; exit 1)
	@grep "^ERROR flag_ll" $(ECO_DIR)/selftest/clock.log
	@echo "clock check caught the flag on the snapshot's leaf"

# ECO HAND-OFF VIEWS
# As the base's: the GDS, one Liberty model a corner in a session of its own, the abstract with the slow one, and each
# mode's SDC, from the ECO layout; the abstract and models are committed in views/eco (make eco-views-commit).
ECO_VIEWS = $(addprefix $(ECO_DIR)/final/,$(VIEW_FILES))
ECO_MODE_SDCS = $(foreach mode,$(VIEW_MODES),$(ECO_FINAL)_$(mode).sdc)
ECO_VIEWS_RAW = $(ECO_DIR)/final/raw
$(eval $(call eco_stamp,gds,Makefile flow/gds.py $(ECO_FINAL).def $$(GDS_LEFS) $(GDS_CELLS),$(ECO_FINAL).def $(MEMORY_LIST)))
$(eval $(call eco_stamp,views,$(FLOW_COMMON) flow/views.tcl flow/stamp_views.py $(FUNC_SDC) constraints/common.sdc $(ECO_FINAL).def,$(ECO_FINAL).def))
$(eval $(call eco_stamp,modes,$(FLOW_COMMON) flow/mode_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc $(ECO_FINAL).def,$(ECO_FINAL).def))

.PHONY: eco-layout eco-gds eco-views eco-views-commit eco-base-selftest eco-clock-selftest
eco-gds: $(ECO_FINAL).gds
eco-views: $(ECO_FINAL).def $(ECO_FINAL).gds $(ECO_VIEWS) $(ECO_MODE_SDCS)

$(ECO_FINAL).gds: $(ECO_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd defin=$(ECO_FINAL).def -rd out=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)
	@grep -E "^GDS" $(ECO_DIR)/logs/gds.log

$(ECO_VIEWS) &: $(ECO_DIR)/views.inputs
	@mkdir -p $(ECO_VIEWS_RAW)
	for corner in FF TT SS; do \
	  CORNER=$$corner VIEWS_OUT=$(ECO_VIEWS_RAW) FLOW_DIR=$(ECO_DIR) $(call pnr_command,flow/views.tcl,$(ECO_DIR)/logs/views_$$corner.log) > /dev/null 2>&1 || \
	    { tail -30 $(ECO_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	@grep -h "^ABSTRACT" $(ECO_DIR)/logs/views_SS.log
	python3 flow/stamp_views.py --layout $(ECO_FINAL).def --script flow/views.tcl --target "make eco-views" $(ECO_VIEWS_RAW) $(ECO_DIR)/final $(VIEW_FILES)

$(ECO_MODE_SDCS) &: $(ECO_DIR)/modes.inputs
	for mode in $(VIEW_MODES); do \
	  MODE=$$mode FLOW_DIR=$(ECO_DIR) $(call pnr_command,flow/mode_sdc.tcl,$(ECO_DIR)/logs/sdc_$$mode.log) > /dev/null 2>&1 || \
	    { tail -30 $(ECO_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done

eco-views-commit: $(ECO_VIEWS)
	@mkdir -p views/eco
	cp $(ECO_VIEWS) views/eco/

# PICTURE
# The layout picture of release 1.4, with the spares that the ECO took marked; committed as a generated file.
$(eval $(call eco_stamp,picture,flow/layout_picture.py $(ECO_FINAL).def $(ECO_DIR)/final/used_spares.txt,$(ECO_FINAL).def))
eco-picture: doc/layout_eco.png
doc/layout_eco.png: $(ECO_DIR)/picture.inputs
	python3 flow/layout_picture.py --used $(ECO_DIR)/final/used_spares.txt $(ECO_FINAL).def $@ $(PICTURE_LEFS)

# The project's checks on the ECO layout (scripts/own_checks.sh eco) and their ECO targets.
include checks/eco_checks.mk
.PHONY: eco-picture
