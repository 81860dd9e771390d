DESIGN ?= outflow_dec
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SETUP := flow/setup.tcl

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
export BUILD_DIR RTL_FILES FUNC_SDC

SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/2_1_floorplan.odb
SCAN_SWAP_DB := $(BUILD_DIR)/2_2_scan_swap.odb
GLOBAL_PLACE_DB := $(BUILD_DIR)/3_1_global_place.odb
STITCH_DB := $(BUILD_DIR)/3_2_scan_stitch.odb
PLACE_DB := $(BUILD_DIR)/3_3_place.odb
PLACE_CLOCKED := $(BUILD_DIR)/reports/3_3_place_clocked.ok

.PHONY: synth floorplan scan_swap global_place stitch repair place clocked check_floorplan check_floorplan_bad

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan_swap: $(SCAN_SWAP_DB)
global_place: $(GLOBAL_PLACE_DB)
stitch: $(STITCH_DB)
repair: $(PLACE_DB)
place: repair $(PLACE_CLOCKED)
clocked: $(PLACE_CLOCKED)

# each stage depends on a stamp of its inputs' content
STAMPS := $(BUILD_DIR)/stamps
STAMP := flow/stamp.sh

.PHONY: stamps_always
stamps_always:

$(STAMPS)/synth: stamps_always
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(FLOW_SETUP)
$(STAMPS)/floorplan: $(SYNTH_NETLIST) stamps_always
	@$(STAMP) $@ $(SYNTH_NETLIST) flow/common.tcl flow/floorplan.tcl $(FLOW_SETUP)
$(STAMPS)/scan_swap: $(FLOORPLAN_DB) stamps_always
	@$(STAMP) $@ $(FLOORPLAN_DB) flow/common.tcl flow/scan_swap.tcl $(FLOW_SETUP)
$(STAMPS)/global_place: $(SCAN_SWAP_DB) stamps_always
	@$(STAMP) $@ $(SCAN_SWAP_DB) $(FUNC_SDC) flow/common.tcl flow/global_place.tcl $(FLOW_SETUP)
$(STAMPS)/stitch: $(GLOBAL_PLACE_DB) stamps_always
	@$(STAMP) $@ $(GLOBAL_PLACE_DB) $(FUNC_SDC) flow/common.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
$(STAMPS)/repair: $(STITCH_DB) stamps_always
	@$(STAMP) $@ $(STITCH_DB) $(FUNC_SDC) flow/common.tcl flow/repair.tcl $(FLOW_SETUP) flow/estimate.tcl
$(STAMPS)/clocked: $(PLACE_DB) stamps_always
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/common.tcl flow/check_clocked.tcl $(FLOW_SETUP)

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD_DIR)/logs
	$(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(BUILD_DIR)/reports/1_synth_stat.txt | head -4

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_1_floorplan.log flow/floorplan.tcl

$(SCAN_SWAP_DB): $(STAMPS)/scan_swap
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_2_scan_swap.log flow/scan_swap.tcl

$(GLOBAL_PLACE_DB): $(STAMPS)/global_place
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global_place.log flow/global_place.tcl

$(STITCH_DB): $(STAMPS)/stitch
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_2_scan_stitch.log flow/scan_stitch.tcl

$(PLACE_DB): $(STAMPS)/repair
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_3_place.log flow/repair.tcl

# every register clocked and every endpoint constrained in both modes, or the flow stops before the tree
$(PLACE_CLOCKED): $(STAMPS)/clocked
	@rm -f $@
	@for mode in func shift; do \
	  log=$(BUILD_DIR)/logs/3_3_place_clocked_$$mode.log; \
	  CHECK_DB=$(PLACE_DB) MODE=$$mode $(OPENROAD) flow/check_clocked.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^check_clocked PASS|^FAIL" $$log || echo "check_clocked FAIL: openroad stopped (see $$log)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@touch $@

# floorplan and scan targets on the stitched placement, before repair
check_floorplan: $(STITCH_DB)
	CHECK_DB=$(STITCH_DB) $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

# the same check must reject a macro turned by 90 degrees
check_floorplan_bad: $(STITCH_DB)
	$(OPENROAD) -log $(BUILD_DIR)/logs/bad_r90_macro.log tests/cases/bad_r90_macro.tcl
	@if CHECK_DB=$(BUILD_DIR)/bad_r90_macro.odb $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan_bad.log flow/check_floorplan.tcl; then \
	  echo "check_floorplan accepted a macro at R90"; exit 1; \
	else \
	  echo "check_floorplan rejected a macro at R90, as it must"; \
	fi

# setup and hold of the placed database in both modes
.PHONY: report_modes
report_modes: $(PLACE_DB)
	MODE=func $(OPENROAD) -log $(BUILD_DIR)/logs/3_4_func_timing.log flow/report_modes.tcl
	MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/3_4_shift_timing.log flow/report_modes.tcl
