# hand-off views of the final database, and the check of the Liberty models against the block's own timing
FUNC_SDC ?= constraints/func.sdc
FINAL_DB ?= $(BUILD_DIR)/6_final.odb
FINAL_GDS ?= $(BUILD_DIR)/6_final.gds
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
SHIFT_SDC ?= constraints/shift.sdc
VIEWS_CORNERS := SS FF
VIEWS_LEF := $(BUILD_DIR)/6_final.lef
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(BUILD_DIR)/6_final_%.spef)
VIEWS_LIB := $(VIEWS_CORNERS:%=$(BUILD_DIR)/6_final_%.lib)
VIEWS_SDC := $(BUILD_DIR)/6_final_func.sdc $(BUILD_DIR)/6_final_shift.sdc
MODEL_SDC := $(BUILD_DIR)/objects/views_func.sdc
EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_SETUP := $(FLOW_SETUP) flow/common.tcl
COMPARE_BLOCK := $(VIEWS_CORNERS:%=$(BUILD_DIR)/objects/liberty_compare_block_%.txt)

.PHONY: views liberty_compare liberty_compare_bad
.SECONDARY: $(VIEWS_CORNERS:%=$(STAMPS)/timing_model_%) $(VIEWS_CORNERS:%=$(STAMPS)/liberty_compare_%)

# the netlist and GDS come from the finishing stage
views: $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) $(FINAL_NETLIST) $(FINAL_GDS)

$(STAMPS)/views: $(FINAL_DB) stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(EXTRACTION_RULES) flow/views.tcl $(VIEWS_SETUP)
$(STAMPS)/model_sdc: stamps_always
	@$(STAMP) $@ $(FUNC_SDC) flow/views_sdc.tcl
$(STAMPS)/timing_model_%: $(FINAL_DB) $(BUILD_DIR)/6_final_%.spef $(MODEL_SDC) stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(BUILD_DIR)/6_final_$*.spef $(MODEL_SDC) flow/timing_model.tcl $(VIEWS_SETUP)
$(STAMPS)/sdc_func: stamps_always
	@$(STAMP) $@ $(FUNC_SDC)
$(STAMPS)/sdc_shift: stamps_always
	@$(STAMP) $@ $(SHIFT_SDC)
$(STAMPS)/liberty_compare_%: $(FINAL_DB) $(BUILD_DIR)/6_final_%.spef stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(BUILD_DIR)/6_final_$*.spef $(FUNC_SDC) flow/liberty_compare.tcl $(VIEWS_SETUP)

# abstract and parasitics
$(VIEWS_LEF) $(VIEWS_SPEF) &: $(STAMPS)/views
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_views.log flow/views.tcl

$(MODEL_SDC): $(STAMPS)/model_sdc
	@mkdir -p $(dir $@)
	tclsh flow/views_sdc.tcl $(FUNC_SDC) $@

# Liberty, one session a corner
$(BUILD_DIR)/6_final_%.lib: $(STAMPS)/timing_model_%
	CORNER=$* MODEL_SDC=$(MODEL_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/6_timing_model_$*.log flow/timing_model.tcl

# constraints of each mode
$(BUILD_DIR)/6_final_func.sdc: $(STAMPS)/sdc_func
	cp $(FUNC_SDC) $@
$(BUILD_DIR)/6_final_shift.sdc: $(STAMPS)/sdc_shift
	cp $(SHIFT_SDC) $@

# port figures of the block, flat with its extracted parasitics and the functional constraints
$(BUILD_DIR)/objects/liberty_compare_block_%.txt: $(STAMPS)/liberty_compare_%
	CORNER=$* COMPARE_SIDE=block $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_block_$*.log \
	  flow/liberty_compare.tcl

# the same figures from each Liberty model in a wrapper, against the block's
liberty_compare: $(COMPARE_BLOCK) $(VIEWS_LIB) $(VIEWS_LEF)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(BUILD_DIR)/reports/liberty_compare_$$corner.txt; \
	  CORNER=$$corner COMPARE_SIDE=model LIBERTY=$(BUILD_DIR)/6_final_$$corner.lib \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_$$corner.log flow/liberty_compare.tcl \
	    > /dev/null || status=1; \
	  cat $(BUILD_DIR)/reports/liberty_compare_$$corner.txt; \
	done; \
	exit $$status

# the compare must pass the clock-to-output of reg_rdata[0] in the SS model as built and flag it scaled by 1.05
liberty_compare_bad: $(BUILD_DIR)/objects/liberty_compare_block_SS.txt $(BUILD_DIR)/6_final_SS.lib $(VIEWS_LEF)
	@good=$(BUILD_DIR)/reports/liberty_compare_SS.txt; bad=$(BUILD_DIR)/reports/liberty_compare_bad_SS.txt; \
	rm -f $$good $$bad; \
	row='^register  *reg_rdata\[0\]  *c2q_max '; \
	CORNER=SS COMPARE_SIDE=model LIBERTY=$(BUILD_DIR)/6_final_SS.lib \
	  $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_SS.log flow/liberty_compare.tcl > /dev/null; \
	if ! grep -q "$$row.* ok$$" $$good; then \
	  grep "$$row" $$good; echo "liberty_compare_bad FAIL: reg_rdata[0] is not within the bound in the model as built"; exit 1; \
	elif CORNER=SS COMPARE_SIDE=model LIBERTY=$(BUILD_DIR)/6_final_SS.lib SCALE_PIN='reg_rdata[0]' SCALE_FACTOR=1.05 \
	    REPORT=$$bad $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_bad_SS.log flow/liberty_compare.tcl > /dev/null; then \
	  echo "liberty_compare_bad FAIL: the compare passed a model with reg_rdata[0] scaled by 1.05"; exit 1; \
	elif grep -q "$$row.* over$$" $$bad; then \
	  echo "liberty_compare_bad PASS: the compare flagged reg_rdata[0] scaled by 1.05"; \
	  grep "$$row" $$good $$bad; \
	else \
	  tail -n 5 $$bad; echo "liberty_compare_bad FAIL: the compare did not flag reg_rdata[0] (see $$bad)"; exit 1; \
	fi
