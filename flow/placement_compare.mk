# placement of small netlist changes through global route, beside the main build, for the placement
# comparison (flow/placement_record.py); the 1.0 netlist keeps its open clock gates, so its
# placement check of register clocks is left out
COMPARE_DIR ?= build/placement_compare
COMPARE_1_0 := $(COMPARE_DIR)/netlist_1_0/$(DESIGN)
COMPARE_RESIZED := $(COMPARE_DIR)/netlist_1_0_resized/$(DESIGN)

.PHONY: placement_compare placement_1_0 placement_resized

placement_compare: placement_1_0 placement_resized $(GRT_DB)
	python3 flow/placement_record.py $(BUILD_DIR) $(COMPARE_1_0) $(COMPARE_RESIZED)

placement_1_0:
	KEEP_OPEN_CLOCK_GATES=1 $(MAKE) --no-print-directory grt BUILD_DIR=$(COMPARE_1_0) PLACE_CLOCKED=

# every 75th logic cell of the 1.0 netlist one drive strength up, once, at the floorplan
placement_resized:
	KEEP_OPEN_CLOCK_GATES=1 $(MAKE) --no-print-directory floorplan BUILD_DIR=$(COMPARE_RESIZED)
	@if [ ! -f $(COMPARE_RESIZED)/resized.txt ] || [ $(COMPARE_RESIZED)/2_1_floorplan.odb -nt $(COMPARE_RESIZED)/resized.txt ]; then \
	  BUILD_DIR=$(COMPARE_RESIZED) $(OPENROAD) -log $(COMPARE_RESIZED)/logs/2_1_resize.log tests/cases/resize_cells.tcl \
	    > /dev/null && grep "^resized" $(COMPARE_RESIZED)/logs/2_1_resize.log > $(COMPARE_RESIZED)/resized.txt; \
	fi
	@cat $(COMPARE_RESIZED)/resized.txt
	KEEP_OPEN_CLOCK_GATES=1 $(MAKE) --no-print-directory grt BUILD_DIR=$(COMPARE_RESIZED) PLACE_CLOCKED=
