# CONTINUOUS INTEGRATION
.PHONY: ci signoff signoff-800

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# Every stage from the committed files: the layout, closed at 1066.7 MHz, and its views, then the sign-off run of the
# 1066.7 MHz configuration and the project's own checks on the routed layout. Both run even when the first fails;
# the target fails when either does. --release holds that nothing is open and that the figures lie within 2% of
# runs/signoff.csv, which a whole run of its own writes with SIGNOFF_ARGS=--record after a change that moves them
# (sign-off refuses both in one run). signoff-800 signs the same layout off at 800 MHz with that grade's
# configuration, in its own folder. A whole run's memory grows to about 22 GB near its end, so on a machine of 47 GB the
# two run one after the other.
SIGNOFF_ARGS ?= --release
SIGNOFF_JOBS ?= 8
signoff: gds views
	@status=0; \
	signoff run signoff/fse_table_stage_1067.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full_1067 || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=signoff || status=1; \
	exit $$status

signoff-800: gds views
	signoff run signoff/fse_table_stage.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full_800
