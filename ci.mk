# CONTINUOUS INTEGRATION
.PHONY: ci signoff

ci:
	scripts/ci.sh

# WHOLE SIGN-OFF
# Every stage from the committed files to the GDS and the hand-off views, then the sign-off run and the project's own
# checks on the routed design. Both run even when the first fails; the target fails when either does.
# --release holds that nothing is open; --record writes the run's figures to runs/signoff.csv, to be committed.
SIGNOFF_ARGS ?= --release --record
signoff: gds views
	@status=0; \
	signoff run signoff/fse_table_stage.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=signoff || status=1; \
	exit $$status
