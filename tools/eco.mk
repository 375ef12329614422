# Synthesis of the ECO's patched copy: the base synthesis script on the copy's own sources, in a folder of its own.
eco_synth_command = $(SYNTH) $(SYNTH_SCRIPT) threads $(THREADS) top $(TOP) sources "$(ECO_RTL_SOURCES)" sdc $(FUNC_SDC) memories $(MEMORY_LIST) out $(1) slvt_allowed "$(SYNTH_SLVT_ALLOWED)"
