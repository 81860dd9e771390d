# the block is signed off at two grades on one database: 1105.92 MHz (the specification's) and 1228.8 MHz
SIGNOFF_CONFIG := signoff/outflow_dec.toml
SIGNOFF_CONFIG_1229 := signoff/outflow_dec_1229.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/clock_table.mk
include flow/placement_compare.mk
include tests/checks.mk

.PHONY: check function function_1229 early early_1229 signoff cases clean

# continuous integration: function checks of both grades, the flow through placement with its check of
# register clocks, the floorplan check, the early sign-off of both grades and the project's own checks
# with their bad inputs
check: function function_1229 clocked check_floorplan check_floorplan_bad early early_1229 own_checks

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

function_1229:
	signoff run $(SIGNOFF_CONFIG_1229) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_1229

early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early

early_1229: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG_1229) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early_1229

# the whole flow to GDS and the hand-off views, signoff's full run of both grades, the Liberty comparison
# and the project's own checks and clock table on the final database; every verdict is printed before the
# status is returned
signoff: signoff_views views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1229) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full_1229 || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory liberty_compare || status=1; \
	$(MAKE) --no-print-directory own_checks clock_table clock_table_bad CHECKS_DB=$(FINAL_DB) \
	  CHECKS_DIR=$(BUILD_DIR)/checks_final || status=1; \
	exit $$status

# bench vectors from the reference model
cases:
	python3 model/make_cases.py

clean:
	rm -rf build/outflow_dec build/signoff
