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

# continuous integration: function checks of the block and of its ECO's patched copy, the flow through
# placement with its check of register clocks, the floorplan check, the early sign-off and the project's
# own checks with their bad inputs
check: function eco_function clocked check_floorplan check_floorplan_bad early own_checks

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early

# the whole flow to GDS of release 1.2 and its ECO of release 1.3, signoff's full run of each, the hand-off
# views of the ECO database and the project's own checks on both databases; every verdict is printed before
# the status is returned
signoff: signoff_views views eco_layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own_checks clock_table clock_table_bad CHECKS_DB=$(FINAL_DB) \
	  CHECKS_DIR=$(BUILD_DIR)/checks_final CLOCK_TABLE_DOC=$(BUILD_DIR)/reports/clock_table.rst || status=1; \
	$(MAKE) --no-print-directory eco_views eco_liberty_compare || status=1; \
	signoff run $(FUNC_ECO_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/eco || status=1; \
	$(MAKE) --no-print-directory eco_checks || status=1; \
	exit $$status

# bench vectors from the reference model
cases:
	python3 model/make_cases.py

clean:
	rm -rf build/outflow_dec build/signoff
