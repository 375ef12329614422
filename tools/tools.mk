# Synthesis, place and route, simulation and equivalence tools. Nothing outside tools/ names them.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_SLVT_ALLOWED ?=
synth_command = $(SYNTH) $(SYNTH_SCRIPT) threads $(THREADS) top $(TOP) sources "$(RTL_SOURCES)" sdc $(FUNC_SDC) memories $(MEMORY_LIST) out $(1) slvt_allowed "$(SYNTH_SLVT_ALLOWED)"

PNR = laypnr
pnr_command = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
# The project's checks that read a DEF: script, log of its output, threads.
pnr_check_command = $(PNR) -exit -no_splash -threads $(3) $(1) > $(2) 2>&1

EQUIV = eqcheck
EQUIV_WALL_S ?= 1800
equiv_command = tclsh tools/eqcheck.tcl $(TOP) "$(RTL_SOURCES)" $(1) $(MEMORY_LIST) $(2) $(3) $(EQUIV_WALL_S) $(THREADS)

# The router's own clock tree options. Its tree builder spends skew on timing unless -max_skew bounds it.
# 40 ps keeps port registers inside the sign-off window; 60 ps of clock-pin slew at SS stays under the 60 ps limit at TT.
export CTS_ARGS = -max_skew 40 -max_slew 60
