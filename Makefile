include tools/tools.mk
-include tb/bench.mk model/model.mk
include ci.mk
include checks/checks.mk
include tools/checks_sim.mk

# The bench runs at the core period of the faster grade unless make is told otherwise (BENCH_PERIOD=1.25 for 800 MHz).
BENCH_PERIOD = 0.9375

TOP = fse_table_stage
FLOW_DIR = build/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MEMORY_LIST = $(FLOW_DIR)/memories/memories.txt
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
# The layout closes at the faster grade, 1066.7 MHz (constraints/grade.tcl); sign-off reads each grade by its own mode
# variables, and the views are written for both.
GRADE = 1067
export GRADE

# The RTL's file list names paths from the repository root or from its own folder.
RTL_FILES ?= rtl/files.f
RTL_SOURCES = $(shell for file in $$(sed -e 's/\#.*//' -e 's://.*::' $(RTL_FILES)); do \
                if [ -f $$file ]; then echo $$file; else echo $(dir $(RTL_FILES))$$file; fi; done)

FINAL = $(FLOW_DIR)/final/$(TOP)
# The memory LEFs are written by the setup stage, so their list is taken when a recipe runs, not when make starts:
# in an empty build folder a list taken at the start is empty (run 30 in runs/).
MEMORY_LEFS = $(shell ls $(FLOW_DIR)/memories/lef/*.lef 2>/dev/null)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(MEMORY_LEFS)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fakeram and fakeregfile macros ship no layout; they stay empty cells in the GDS.
GDS_ALLOW_EMPTY = fake.*

export FLOW_HOME FLOW_DIR MEMORY_LIST
export NETLIST = $(FLOW_DIR)/1_synth.v

ENDPOINT_PHONY = endpoint-slack
.PHONY: $(ENDPOINT_PHONY) all setup synth floorplan pdn scan spares place chains detail timing cts groute route eco final gds views views-commit picture \
        check-views check-views-selftest \
        ci-flow check-floorplan check-floorplan-selftest equivalence own-checks clean-flow FORCE
.DELETE_ON_ERROR:

all: timing

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a file is only touched.
define stamp
$(FLOW_DIR)/$(1).inputs: $(3) FORCE
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = Makefile tools/tools.mk flow/libraries.tcl flow/rc.tcl

$(eval $(call stamp,setup,flow/setup_memories.tcl $(wildcard $(PLATFORM_DIR)/lef/fake*.lef $(PLATFORM_DIR)/lib/NLDM/fake*.lib)))
$(eval $(call stamp,synth,$(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC) constraints/common.sdc constraints/grade.tcl $(MEMORY_LIST),$(MEMORY_LIST)))
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.txt $(NETLIST),$(NETLIST)))
$(eval $(call stamp,pdn,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/2_floorplan.odb,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stamp,scan,$(FLOW_COMMON) flow/scan_swap.tcl $(FLOW_DIR)/3_pdn.odb,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stamp,spares,$(FLOW_COMMON) flow/spare_cells.tcl $(FLOW_DIR)/4_scan_swap.odb,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stamp,place,$(FLOW_COMMON) $(FUNC_SDC) constraints/common.sdc constraints/grade.tcl flow/global_place.tcl $(FLOW_DIR)/4_spare_cells.odb,$(FLOW_DIR)/4_spare_cells.odb))
$(eval $(call stamp,chains,$(FLOW_COMMON) flow/scan_chains.tcl $(FLOW_DIR)/5_global_place.odb,$(FLOW_DIR)/5_global_place.odb))
$(eval $(call stamp,detail,$(FLOW_COMMON) $(FUNC_SDC) constraints/common.sdc constraints/grade.tcl flow/detail_place.tcl $(FLOW_DIR)/6_scan_chains.odb,$(FLOW_DIR)/6_scan_chains.odb))
$(eval $(call stamp,timing,$(FLOW_COMMON) flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc constraints/grade.tcl $(FLOW_DIR)/7_detail_place.odb,$(FLOW_DIR)/7_detail_place.odb))
ROUTE_COMMON = $(FLOW_COMMON) flow/stage_report.tcl flow/scan_enable.tcl flow/func_sdc.tcl $(FUNC_SDC) constraints/common.sdc constraints/grade.tcl
$(eval $(call stamp,cts,$(ROUTE_COMMON) flow/cts.tcl flow/scan_order.tcl $(FLOW_DIR)/7_detail_place.odb,$(FLOW_DIR)/7_detail_place.odb))
$(eval $(call stamp,groute,$(ROUTE_COMMON) flow/global_route.tcl $(FLOW_DIR)/8_cts.odb,$(FLOW_DIR)/8_cts.odb))
$(eval $(call stamp,route,$(ROUTE_COMMON) flow/detail_route.tcl $(FLOW_DIR)/9_global_route.odb,$(FLOW_DIR)/9_global_route.odb))
$(eval $(call stamp,eco,$(ROUTE_COMMON) flow/eco.tcl $(FLOW_DIR)/10_route.odb,$(FLOW_DIR)/10_route.odb))
$(eval $(call stamp,final,$(ROUTE_COMMON) flow/final.tcl $(FLOW_DIR)/11_eco.odb,$(FLOW_DIR)/11_eco.odb))
$(eval $(call stamp,gds,Makefile flow/gds.py $(FINAL).def $$(GDS_LEFS) $(GDS_CELLS),$(FINAL).def $(MEMORY_LIST)))
$(eval $(call stamp,views,$(FLOW_COMMON) flow/views.tcl flow/func_sdc.tcl flow/stamp_views.py $(FUNC_SDC) constraints/common.sdc constraints/grade.tcl $(FINAL).odb $(FINAL).spef $(FINAL).def,$(FINAL).def))
$(eval $(call stamp,modes,$(FLOW_COMMON) flow/mode_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc constraints/grade.tcl $(FINAL).odb $(FINAL).spef,$(FINAL).def))
$(eval $(call stamp,picture,flow/layout_picture.py $(FINAL).def,$(FINAL).def))

# STAGES
setup: $(MEMORY_LIST)
$(MEMORY_LIST): $(FLOW_DIR)/setup.inputs
	tclsh flow/setup_memories.tcl $(PLATFORM_DIR) $(FLOW_DIR)/memories

synth: $(NETLIST)
$(NETLIST): $(FLOW_DIR)/synth.inputs | $(MEMORY_LIST)
	@mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	$(call synth_command,$(FLOW_DIR)/synth) > $(FLOW_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area" $(FLOW_DIR)/logs/1_synth.log
	cp $(FLOW_DIR)/synth/netlist.v $@

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
scan: $(FLOW_DIR)/4_scan_swap.odb
spares: $(FLOW_DIR)/4_spare_cells.odb
place: $(FLOW_DIR)/5_global_place.odb
chains: $(FLOW_DIR)/6_scan_chains.odb
detail: $(FLOW_DIR)/7_detail_place.odb
timing: $(FLOW_DIR)/reports/timing_func.rpt
cts: $(FLOW_DIR)/8_cts.odb
groute: $(FLOW_DIR)/9_global_route.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final: $(FINAL).def
gds: $(FINAL).gds
picture: doc/layout.png

define pnr_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(2).inputs $(MEMORY_LIST)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$$(call pnr_command,flow/$(3).tcl,$(FLOW_DIR)/logs/$(1).log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@grep -E "^(OUTLINE|MACROS|CHECK|SCAN|SPARE|PLACE|TIMING|STAGE|CTS|ROUTE|ANTENNA|ECO)" $(FLOW_DIR)/logs/$(1).log || true
endef
$(eval $(call pnr_stage,2_floorplan,floorplan,floorplan))
$(eval $(call pnr_stage,3_pdn,pdn,pdn))
$(eval $(call pnr_stage,4_scan_swap,scan,scan_swap))
$(eval $(call pnr_stage,4_spare_cells,spares,spare_cells))
$(eval $(call pnr_stage,5_global_place,place,global_place))
$(eval $(call pnr_stage,6_scan_chains,chains,scan_chains))
$(eval $(call pnr_stage,7_detail_place,detail,detail_place))
$(eval $(call pnr_stage,8_cts,cts,cts))
$(eval $(call pnr_stage,9_global_route,groute,global_route))
$(eval $(call pnr_stage,10_route,route,detail_route))
$(eval $(call pnr_stage,11_eco,eco,eco))

# HAND-OFF
$(FINAL).def: $(FLOW_DIR)/final.inputs $(MEMORY_LIST)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(call pnr_command,flow/final.tcl,$(FLOW_DIR)/logs/12_final.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/12_final.log; exit 1)
	@grep -E "^(STAGE|CHECK|TIMING)" $(FLOW_DIR)/logs/12_final.log || true

$(FINAL).gds: $(FLOW_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd defin=$(FINAL).def -rd out=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(FLOW_DIR)/logs/13_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/13_gds.log; exit 1)
	@grep -E "^GDS" $(FLOW_DIR)/logs/13_gds.log

# HAND-OFF VIEWS
# make views leaves every view for the controller top in build/flow/final: the GDS, the routed netlist (scan stitched)
# and the SPEF of the final stage, each mode's SDC, the abstract and one Liberty model a corner. The abstract and the
# models are committed as generated files in views/, which make views-commit refreshes; sign-off's [[rebuilt]]
# holds them equal to the built ones. They name their layout by the hash of the routed DEF and carry no date.
VIEW_CORNERS = FF TT SS
VIEW_FILES = fse_table_stage.lef $(foreach corner,$(VIEW_CORNERS),fse_table_stage_$(corner).lib)
VIEW_MODES = func shift
VIEW_GRADES = 1067 800
HANDOFF_VIEWS = $(addprefix $(FLOW_DIR)/final/,$(VIEW_FILES))
MODE_SDCS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(FINAL)_$(mode)_$(grade).sdc))
VIEWS_RAW = $(FLOW_DIR)/final/raw

views: $(FINAL).def $(FINAL).gds $(HANDOFF_VIEWS) $(MODE_SDCS)

# Liberty for each corner in a session of its own, and the LEF abstract with the slow one.
$(HANDOFF_VIEWS) &: $(FLOW_DIR)/views.inputs
	@mkdir -p $(VIEWS_RAW)
	CORNER=FF VIEWS_OUT=$(VIEWS_RAW) $(call pnr_command,flow/views.tcl,$(FLOW_DIR)/logs/14_views_FF.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/14_views_FF.log; exit 1)
	CORNER=TT VIEWS_OUT=$(VIEWS_RAW) $(call pnr_command,flow/views.tcl,$(FLOW_DIR)/logs/14_views_TT.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/14_views_TT.log; exit 1)
	CORNER=SS VIEWS_OUT=$(VIEWS_RAW) $(call pnr_command,flow/views.tcl,$(FLOW_DIR)/logs/14_views_SS.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/14_views_SS.log; exit 1)
	@grep -h "^ABSTRACT" $(FLOW_DIR)/logs/14_views_SS.log
	python3 flow/stamp_views.py --layout $(FINAL).def --script flow/views.tcl --target "make views" $(VIEWS_RAW) $(FLOW_DIR)/final $(VIEW_FILES)

# Each mode's SDC of each grade as the routed block reads it, port budgets resolved against its clock tree.
$(MODE_SDCS) &: $(FLOW_DIR)/modes.inputs
	@for grade in $(VIEW_GRADES); do for mode in $(VIEW_MODES); do \
	  log=$(FLOW_DIR)/logs/14_sdc_$${mode}_$${grade}.log; \
	  GRADE=$$grade MODE=$$mode $(call pnr_command,flow/mode_sdc.tcl,$$log) > /dev/null 2>&1 || { tail -30 $$log; exit 1; }; \
	done; done

views-commit: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $(HANDOFF_VIEWS) views/

# The views as the top reads them: pins against flow/pin_order.txt, obstructions and supply pins, and each model's
# port arcs against the port budgets. The self-test moves one pin of the abstract to another edge.
# check-views reads them against each grade's budgets, the faster first; the self-test uses the faster grade's.
READ_VIEWS = python3 flow/read_views.py --pin-order flow/pin_order.txt --limits signoff/fse_table_stage_1067.limits.toml \
             --config signoff/fse_table_stage_1067.toml
READ_VIEWS_800 = python3 flow/read_views.py --pin-order flow/pin_order.txt --limits signoff/fse_table_stage.limits.toml \
             --config signoff/fse_table_stage.toml
check-views: $(HANDOFF_VIEWS)
	$(READ_VIEWS) --lef $(FINAL).lef $(foreach corner,$(VIEW_CORNERS),--lib $(FINAL)_$(corner).lib)
	$(READ_VIEWS_800) --lef $(FINAL).lef $(foreach corner,$(VIEW_CORNERS),--lib $(FINAL)_$(corner).lib)

check-views-selftest: $(HANDOFF_VIEWS)
	python3 tests/cases/move_lef_pin.py $(FINAL).lef $(FLOW_DIR)/moved_pin.lef
	@if $(READ_VIEWS) --lef $(FLOW_DIR)/moved_pin.lef $(foreach corner,$(VIEW_CORNERS),--lib $(FINAL)_$(corner).lib) > $(FLOW_DIR)/logs/views_selftest.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/views_selftest.log; echo "views reading passed a pin moved to another edge"; exit 1; \
	else grep "^FAIL" $(FLOW_DIR)/logs/views_selftest.log; echo "views reading caught the moved pin"; fi

# The picture is committed as a generated file.
PICTURE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)
doc/layout.png: $(FLOW_DIR)/picture.inputs
	python3 flow/layout_picture.py $(FINAL).def $@ $(PICTURE_LEFS)

$(FLOW_DIR)/reports/timing_func.rpt: $(FLOW_DIR)/timing.inputs
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	MODE=shift $(call pnr_command,flow/timing.tcl,$(FLOW_DIR)/logs/8_timing_shift.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/8_timing_shift.log; exit 1)
	MODE=func $(call pnr_command,flow/timing.tcl,$(FLOW_DIR)/logs/8_timing_func.log) > /dev/null 2>&1 || (tail -30 $(FLOW_DIR)/logs/8_timing_func.log; exit 1)
	@cat $(FLOW_DIR)/reports/summary_shift.txt $(FLOW_DIR)/reports/summary_func.txt

# CHECKS
# Both run in the router, on the stitched DEF.
check-floorplan: $(FLOW_DIR)/6_scan_chains.odb
	CHECK_DEF=$(FLOW_DIR)/6_scan_chains.def $(call pnr_check_command,flow/check_floorplan.tcl,$(FLOW_DIR)/logs/check_floorplan.log,$(THREADS)) || \
	  (grep -E "VIOLATION|CHECK|Error" $(FLOW_DIR)/logs/check_floorplan.log; exit 1)
	@grep -E "^CHECK" $(FLOW_DIR)/logs/check_floorplan.log

# Passes only when the check fails on the moved pin, and for it.
check-floorplan-selftest: $(FLOW_DIR)/6_scan_chains.odb
	tclsh tests/cases/move_pin.tcl $(FLOW_DIR)/6_scan_chains.def $(FLOW_DIR)/moved_pin.def
	@if CHECK_DEF=$(FLOW_DIR)/moved_pin.def $(call pnr_check_command,flow/check_floorplan.tcl,$(FLOW_DIR)/logs/selftest.log,$(THREADS)); then \
	  echo "floorplan check passed a moved pin"; exit 1; fi
	@grep "^VIOLATION pin seq_valid is on the north edge" $(FLOW_DIR)/logs/selftest.log || \
	  (tail -20 $(FLOW_DIR)/logs/selftest.log; echo "floorplan check failed for another reason than the moved pin"; exit 1)
	@echo "floorplan check caught the moved pin"

# EQUIVALENCE
# The last netlist of the CI flow, after scan stitching, against the RTL.
equivalence: $(FLOW_DIR)/6_scan_chains.odb
	$(call equiv_command,$(FLOW_DIR)/6_scan_chains.v,$(FLOW_DIR)/synth/stages,$(FLOW_DIR)/equivalence)

ci-flow: $(FLOW_DIR)/6_scan_chains.odb check-floorplan

# ENDPOINT SLACK
# Setup slack of every endpoint at SS by unit and path class, the 20 worst paths and the clock insertion spread, on
# one stage's database (ENDPOINT_STAGE, default 8_cts; ENDPOINT_SPEF for extracted parasitics), into
# build/flow/endpoints/STAGE.
ENDPOINT_STAGE ?= 8_cts
ENDPOINT_SPEF ?=
endpoint-slack: $(FLOW_DIR)/$(ENDPOINT_STAGE).odb
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SPEF=$(ENDPOINT_SPEF) ENDPOINT_OUT=$(FLOW_DIR)/endpoints/$(ENDPOINT_STAGE) \
	  $(call pnr_command,flow/endpoint_slack.tcl,$(FLOW_DIR)/logs/endpoints_$(ENDPOINT_STAGE).log) > /dev/null 2>&1 || \
	  (tail -30 $(FLOW_DIR)/logs/endpoints_$(ENDPOINT_STAGE).log; exit 1)
	@grep "^ENDPOINTS" $(FLOW_DIR)/logs/endpoints_$(ENDPOINT_STAGE).log
	@cat $(FLOW_DIR)/endpoints/$(ENDPOINT_STAGE)/classes.txt | head -12

# PROJECT CHECKS
# What sign-off does not measure, each with its self-test on a bad input. OWN_CHECKS=ci runs them on the CI flow's
# stitched netlist and DEF; OWN_CHECKS=signoff on the routed design. Every check runs; the last line counts them.
OWN_CHECKS ?= signoff
own-checks:
	scripts/own_checks.sh $(OWN_CHECKS)

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
