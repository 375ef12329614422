# CONTINUOUS INTEGRATION
.PHONY: ci signoff

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# Every stage from the committed files: the layout and its views, then the sign-off run of the configuration and the
# project's own checks on the routed layout. Both run even when the first fails; the target fails when either does.
# --release holds that nothing is open and that the figures lie within 2% of runs/signoff.csv, which a whole run of
# its own writes with SIGNOFF_ARGS=--record after a change that moves them (sign-off refuses both in one run).
SIGNOFF_ARGS ?= --release
signoff: gds views
	@status=0; \
	signoff run signoff/fse_table_stage.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=signoff || status=1; \
	exit $$status
