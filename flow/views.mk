# hand-off views of the final database, and the check of the Liberty views against the block's own timing
FUNC_SDC ?= constraints/func.sdc
FINAL_DB ?= $(BUILD_DIR)/6_final.odb
FINAL_GDS ?= $(BUILD_DIR)/6_final.gds
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
SHIFT_SDC ?= constraints/shift.sdc
VIEWS_CORNERS := SS FF
VIEWS_LEF := $(BUILD_DIR)/6_final.lef
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(BUILD_DIR)/6_final_%.spef)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(BUILD_DIR)/6_final_$(corner)_max.lib $(BUILD_DIR)/6_final_$(corner)_min.lib)
# the constraints are handed off per grade, with clk_fs's period in ps set ahead of the mode's file
VIEWS_GRADES := 1106 1229
GRADE_PERIOD_1106 := 904.225
GRADE_PERIOD_1229 := 813.802
VIEWS_SDC := $(foreach mode,func shift,$(VIEWS_GRADES:%=$(BUILD_DIR)/6_final_$(mode)_%.sdc))
PORT_SDC := $(BUILD_DIR)/objects/views_func.sdc
EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_SETUP := $(FLOW_SETUP) flow/common.tcl
COMPARE_BLOCK := $(VIEWS_CORNERS:%=$(BUILD_DIR)/objects/liberty_compare_block_%.txt)

.PHONY: views liberty_compare liberty_compare_bad
.SECONDARY: $(VIEWS_CORNERS:%=$(STAMPS)/port_liberty_%) $(VIEWS_CORNERS:%=$(STAMPS)/liberty_compare_%)

# the netlist and GDS come from the finishing stage
views: $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC) $(FINAL_NETLIST) $(FINAL_GDS)

$(STAMPS)/views: $(FINAL_DB) stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(EXTRACTION_RULES) flow/views.tcl $(VIEWS_SETUP)
$(STAMPS)/port_sdc: stamps_always
	@$(STAMP) $@ $(FUNC_SDC) flow/views_sdc.tcl
$(STAMPS)/port_liberty_%: $(FINAL_DB) $(BUILD_DIR)/6_final_%.spef $(PORT_SDC) stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(BUILD_DIR)/6_final_$*.spef $(PORT_SDC) flow/port_liberty.tcl flow/port_timing.tcl $(VIEWS_SETUP)
$(STAMPS)/sdc_func: stamps_always
	@$(STAMP) $@ $(FUNC_SDC) flow/views.mk
$(STAMPS)/sdc_shift: stamps_always
	@$(STAMP) $@ $(SHIFT_SDC) flow/views.mk
$(STAMPS)/liberty_compare_%: $(FINAL_DB) $(BUILD_DIR)/6_final_%.spef $(PORT_SDC) stamps_always
	@$(STAMP) $@ $(FINAL_DB) $(BUILD_DIR)/6_final_$*.spef $(PORT_SDC) flow/liberty_compare.tcl flow/port_timing.tcl $(VIEWS_SETUP)

# abstract and parasitics
$(VIEWS_LEF) $(VIEWS_SPEF) &: $(STAMPS)/views
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_views.log flow/views.tcl

$(PORT_SDC): $(STAMPS)/port_sdc
	@mkdir -p $(dir $@)
	tclsh flow/views_sdc.tcl $(FUNC_SDC) $@

# Liberty, late and early libraries of one corner a session
$(BUILD_DIR)/6_final_%_max.lib $(BUILD_DIR)/6_final_%_min.lib: $(STAMPS)/port_liberty_%
	CORNER=$* PORT_SDC=$(PORT_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/6_port_liberty_$*.log flow/port_liberty.tcl

# constraints of each mode and grade
$(BUILD_DIR)/6_final_func_%.sdc: $(STAMPS)/sdc_func
	{ echo "set ::FS_PERIOD_PS $(GRADE_PERIOD_$*)"; echo; cat $(FUNC_SDC); } > $@
$(BUILD_DIR)/6_final_shift_%.sdc: $(STAMPS)/sdc_shift
	{ echo "set ::FS_PERIOD_PS $(GRADE_PERIOD_$*)"; echo; cat $(SHIFT_SDC); } > $@

# port figures of the block, flat with its extracted parasitics and the functional constraints
$(BUILD_DIR)/objects/liberty_compare_block_%.txt: $(STAMPS)/liberty_compare_%
	CORNER=$* COMPARE_SIDE=block PORT_SDC=$(PORT_SDC) $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_block_$*.log \
	  flow/liberty_compare.tcl

# the same figures from the views of each corner, read by the top in a wrapper, against the block's
liberty_compare: $(COMPARE_BLOCK) $(VIEWS_LIB) $(VIEWS_LEF)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(BUILD_DIR)/reports/liberty_compare_$$corner.txt; \
	  CORNER=$$corner COMPARE_SIDE=model $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_$$corner.log \
	    flow/liberty_compare.tcl > /dev/null || status=1; \
	  sed -n '/^condition 0/,/^\(PASS\|FAIL\)/p' $(BUILD_DIR)/reports/liberty_compare_$$corner.txt | sed "s/^/$$corner: /"; \
	done; \
	exit $$status

# the compare must pass the clock-to-output of reg_rdata[0] in the SS views as built, and reject the late
# view with that pin's tables scaled by 1.05 as over the bound and by 0.99 as optimistic
liberty_compare_bad: $(BUILD_DIR)/objects/liberty_compare_block_SS.txt $(BUILD_DIR)/6_final_SS_max.lib $(BUILD_DIR)/6_final_SS_min.lib $(VIEWS_LEF)
	@good=$(BUILD_DIR)/reports/liberty_compare_SS.txt; \
	rm -f $$good; \
	row='^[0-9]  *register  *reg_rdata\[0\]  *c2q_max_'; \
	CORNER=SS COMPARE_SIDE=model $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_SS.log flow/liberty_compare.tcl > /dev/null; \
	if ! grep -q "$$row" $$good || grep "$$row" $$good | grep -qv ' ok$$'; then \
	  grep "$$row" $$good; echo "liberty_compare_bad FAIL: reg_rdata[0] is not within the bound in the views as built"; exit 1; \
	fi; \
	grep "^\(PASS\|FAIL\)" $$good; \
	for case in 1.05:over 0.99:optimistic; do \
	  factor=$${case%:*}; verdict=$${case#*:}; bad=$(BUILD_DIR)/reports/liberty_compare_bad_SS_$$factor.txt; \
	  rm -f $$bad; \
	  if CORNER=SS COMPARE_SIDE=model SCALE_PIN='reg_rdata[0]' SCALE_FACTOR=$$factor REPORT=$$bad \
	      $(OPENROAD) -log $(BUILD_DIR)/logs/liberty_compare_bad_SS_$$factor.log flow/liberty_compare.tcl > /dev/null; then \
	    echo "liberty_compare_bad FAIL: the compare passed a late view with reg_rdata[0] scaled by $$factor"; exit 1; \
	  elif ! grep "$$row" $$bad | grep -q " $$verdict"; then \
	    grep "^\(PASS\|FAIL\)" $$bad; echo "liberty_compare_bad FAIL: reg_rdata[0] scaled by $$factor is not flagged $$verdict (see $$bad)"; exit 1; \
	  fi; \
	  grep "^\(PASS\|FAIL\)" $$bad | sed "s/^/scaled by $$factor: /"; \
	  grep "$$row" $$bad | head -n 2; \
	done; \
	echo "liberty_compare_bad PASS: the compare rejected reg_rdata[0] scaled by 1.05 as over the bound and by 0.99 as optimistic"
