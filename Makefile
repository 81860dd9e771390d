SIGNOFF_CONFIG := signoff/outflow_dec.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/backend.mk
include tests/checks.mk

.PHONY: check function early cases clean

# continuous integration: function checks, the flow through placement, the floorplan check, the early
# sign-off and the project's own checks with their bad inputs
check: function check_floorplan check_floorplan_bad early own_checks

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early

# bench vectors from the reference model
cases:
	python3 model/make_cases.py

clean:
	rm -rf build/outflow_dec build/signoff
