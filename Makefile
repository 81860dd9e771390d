SIGNOFF_CONFIG := signoff/outflow_dec.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/clock_table.mk
include flow/placement_compare.mk
include tests/checks.mk
include eco/eco.mk

.PHONY: check function early signoff cases clean

# continuous integration: function checks, the flow through placement with its check of register
# clocks, the floorplan check, the early sign-off and the project's own checks with their bad inputs
check: function clocked check_floorplan check_floorplan_bad early own_checks

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early

# the whole flow to GDS, signoff's full run in both modes, then the project's own checks on the final
# database; signoff's verdict and the checks' results are all printed before the status is returned
signoff: signoff_views views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own_checks clock_table clock_table_bad CHECKS_DB=$(FINAL_DB) \
	  CHECKS_DIR=$(BUILD_DIR)/checks_final || status=1; \
	exit $$status

# bench vectors from the reference model
cases:
	python3 model/make_cases.py

clean:
	rm -rf build/outflow_dec build/signoff
