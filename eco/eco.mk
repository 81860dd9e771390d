# release 1.3: the tracking limit flags as a functional ECO on the routed database of release 1.2
FUNC_ECO_CONFIG := signoff/outflow_dec_eco.toml
FUNC_ECO_DIR := build/eco
FUNC_ECO_SRC := $(FUNC_ECO_DIR)/src
FUNC_ECO_STAMPS := $(FUNC_ECO_DIR)/stamps
FUNC_ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
FUNC_ECO_DESIGN := $(FUNC_ECO_SRC)/design.json
FUNC_ECO_NETLIST := $(FUNC_ECO_DIR)/synth/1_synth.v

FUNC_ECO_PATCH := $(FUNC_ECO_DIR)/patch/registers.tsv
FUNC_ECO_LAYOUT := $(FUNC_ECO_DIR)/layout
FUNC_ECO_NETLIST_DB := $(FUNC_ECO_LAYOUT)/7_1_netlist.odb
FUNC_ECO_PLACE_DB := $(FUNC_ECO_LAYOUT)/7_2_place.odb
FUNC_ECO_ROUTE_DB := $(FUNC_ECO_LAYOUT)/7_3_route.odb
FUNC_ECO_SETUP_DB := $(FUNC_ECO_LAYOUT)/7_4_setup.odb
FUNC_ECO_HOLD_DB := $(FUNC_ECO_LAYOUT)/7_5_hold.odb
FUNC_ECO_SHIFT_DB := $(FUNC_ECO_LAYOUT)/7_6_shift.odb
FUNC_ECO_REROUTE_DB := $(FUNC_ECO_LAYOUT)/7_7_route.odb
FUNC_ECO_FINAL_DB := $(FUNC_ECO_LAYOUT)/7_final.odb
FUNC_ECO_FINAL_GDS := $(FUNC_ECO_LAYOUT)/7_final.gds
FUNC_ECO_SCRIPTS := eco/common.tcl $(ROUTE_SETUP)
FUNC_ECO_ROUTE_SCRIPTS := eco/route.tcl
FUNC_ECO_SESSION := BUILD_DIR=$(FUNC_ECO_LAYOUT) $(BACKEND_OPENROAD)

FUNC_ECO_VIEWS := $(FUNC_ECO_DIR)/views
FUNC_ECO_VIEWS_DB := $(FUNC_ECO_VIEWS)/6_final.odb
FUNC_ECO_VIEWS_FILES := $(FUNC_ECO_VIEWS_DB) $(FUNC_ECO_VIEWS)/6_final.gds $(FUNC_ECO_VIEWS)/6_final.v $(FUNC_ECO_VIEWS)/6_final.def
# the hand-off views, the Liberty comparison, the own checks and the clock table of the ECO database run
# through the released rules in a folder of their own, with the database given as made
FUNC_ECO_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(FUNC_ECO_VIEWS) $(FUNC_ECO_VIEWS_FILES:%=-o %)

.PHONY: eco_copy eco_netlist eco_function eco_layout eco_views eco_liberty_compare eco_checks

eco_copy: $(FUNC_ECO_DESIGN)
eco_netlist: $(FUNC_ECO_NETLIST)
eco_layout: $(FUNC_ECO_FINAL_DB) $(FUNC_ECO_FINAL_GDS)

$(FUNC_ECO_STAMPS)/copy: stamps_always
	@$(STAMP) $@ $(RTL_FILES) tb/outflow_dec_tb.sv model/outflow_model.py design.json $(FUNC_ECO_PATCHES)
$(FUNC_ECO_STAMPS)/synth: $(FUNC_ECO_DESIGN) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_SRC)/rtl/*.sv flow/synth.tcl $(FLOW_SETUP)
$(FUNC_ECO_STAMPS)/patch: $(FUNC_ECO_NETLIST) $(FINAL_NETLIST) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_NETLIST) $(FINAL_NETLIST) eco/netlist_patch.py
$(FUNC_ECO_STAMPS)/netlist: $(FUNC_ECO_PATCH) $(FINAL_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_DIR)/patch/*.tsv $(FINAL_DB) eco/netlist.tcl $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/place: $(FUNC_ECO_NETLIST_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_NETLIST_DB) $(BUILD_DIR)/scan_order.txt $(BUILD_DIR)/scan_chains.tsv eco/place.tcl $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/route: $(FUNC_ECO_PLACE_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_PLACE_DB) $(FUNC_ECO_ROUTE_SCRIPTS) $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/setup: $(FUNC_ECO_ROUTE_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_ROUTE_DB) $(FUNC_SDC) eco/repair.tcl flow/extract.tcl $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/hold: $(FUNC_ECO_SETUP_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_SETUP_DB) $(FUNC_SDC) eco/repair.tcl flow/extract.tcl $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/shift: $(FUNC_ECO_HOLD_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_HOLD_DB) $(SHIFT_SDC) eco/repair.tcl flow/extract.tcl $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/reroute: $(FUNC_ECO_SHIFT_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_SHIFT_DB) $(FUNC_ECO_ROUTE_SCRIPTS) $(FUNC_ECO_SCRIPTS)
$(FUNC_ECO_STAMPS)/finish: $(FUNC_ECO_REROUTE_DB) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_REROUTE_DB) eco/finish.tcl flow/stream_gds.py $(FUNC_ECO_SCRIPTS)

# the patched copy: RTL, testbench, model and design description
$(FUNC_ECO_DESIGN): $(FUNC_ECO_STAMPS)/copy
	rm -rf $(FUNC_ECO_SRC)
	mkdir -p $(FUNC_ECO_SRC)
	cp -r rtl tb model design.json $(FUNC_ECO_SRC)/
	for patch in $(FUNC_ECO_PATCHES); do patch -d $(FUNC_ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done

# the copy through the frozen synthesis script
$(FUNC_ECO_NETLIST): $(FUNC_ECO_STAMPS)/synth
	@mkdir -p $(FUNC_ECO_DIR)/synth/logs
	BUILD_DIR=$(FUNC_ECO_DIR)/synth RTL_FILES="$$(ls $(FUNC_ECO_SRC)/rtl/*.sv | tr "\n" " ")" \
	  $(YOSYS) -q -l $(FUNC_ECO_DIR)/synth/logs/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(FUNC_ECO_DIR)/synth/reports/1_synth_stat.txt | head -4

# the fan-in cones of the new and changed registers, against the released database's netlist
$(FUNC_ECO_PATCH): $(FUNC_ECO_STAMPS)/patch
	@mkdir -p $(dir $@)
	python3 eco/netlist_patch.py $(FUNC_ECO_NETLIST) $(FINAL_NETLIST) $(FLOW_HOME)/platforms/asap7/lib/NLDM $(dir $@)

# the ECO on the released database, a stage a session
$(FUNC_ECO_NETLIST_DB): $(FUNC_ECO_STAMPS)/netlist
	@mkdir -p $(FUNC_ECO_LAYOUT)/logs
	RELEASED_DB=$(FINAL_DB) PATCH_DIR=$(FUNC_ECO_DIR)/patch $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_1_netlist.log eco/netlist.tcl
$(FUNC_ECO_PLACE_DB): $(FUNC_ECO_STAMPS)/place
	RELEASED_DIR=$(BUILD_DIR) $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_2_place.log eco/place.tcl
$(FUNC_ECO_ROUTE_DB): $(FUNC_ECO_STAMPS)/route
	ROUTE_INPUT=7_2_place ROUTE_OUTPUT=7_3_route ROUTE_NETS=7_2_place.nets \
	  $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_3_route.log eco/route.tcl
$(FUNC_ECO_SETUP_DB): $(FUNC_ECO_STAMPS)/setup
	REPAIR_INPUT=7_3_route REPAIR_OUTPUT=7_4_setup REPAIR_CORNER=SS REPAIR_KIND=setup REPAIR_SDC=$(FUNC_SDC) \
	  $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_4_setup.log eco/repair.tcl
$(FUNC_ECO_HOLD_DB): $(FUNC_ECO_STAMPS)/hold
	REPAIR_INPUT=7_4_setup REPAIR_OUTPUT=7_5_hold REPAIR_CORNER=FF REPAIR_KIND=hold REPAIR_SDC=$(FUNC_SDC) \
	  $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_5_hold.log eco/repair.tcl
$(FUNC_ECO_SHIFT_DB): $(FUNC_ECO_STAMPS)/shift
	REPAIR_INPUT=7_5_hold REPAIR_OUTPUT=7_6_shift REPAIR_CORNER=FF REPAIR_KIND=hold REPAIR_SDC=$(SHIFT_SDC) \
	  $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_6_shift.log eco/repair.tcl
$(FUNC_ECO_REROUTE_DB): $(FUNC_ECO_STAMPS)/reroute
	ROUTE_INPUT=7_6_shift ROUTE_OUTPUT=7_7_route ROUTE_NETS="7_4_setup.repaired 7_5_hold.repaired 7_6_shift.repaired" \
	  $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_7_route.log eco/route.tcl
$(FUNC_ECO_FINAL_DB) $(FUNC_ECO_FINAL_GDS) &: $(FUNC_ECO_STAMPS)/finish
	FINISH_INPUT=7_7_route $(FUNC_ECO_SESSION) -log $(FUNC_ECO_LAYOUT)/logs/7_final.log eco/finish.tcl

# the final database under the released names, with its scan tables
$(FUNC_ECO_VIEWS_FILES) &: $(FUNC_ECO_FINAL_DB) $(FUNC_ECO_FINAL_GDS)
	@mkdir -p $(FUNC_ECO_VIEWS)/logs
	cp $(FUNC_ECO_LAYOUT)/7_final.odb $(FUNC_ECO_VIEWS)/6_final.odb
	cp $(FUNC_ECO_LAYOUT)/7_final.gds $(FUNC_ECO_VIEWS)/6_final.gds
	cp $(FUNC_ECO_LAYOUT)/7_final.v $(FUNC_ECO_VIEWS)/6_final.v
	cp $(FUNC_ECO_LAYOUT)/7_final.def $(FUNC_ECO_VIEWS)/6_final.def
	cp $(FUNC_ECO_LAYOUT)/scan_chains.tsv $(FUNC_ECO_LAYOUT)/scan_order.txt $(FUNC_ECO_VIEWS)/

eco_views: $(FUNC_ECO_VIEWS_FILES)
	$(FUNC_ECO_MAKE) views

eco_liberty_compare: $(FUNC_ECO_VIEWS_FILES)
	$(FUNC_ECO_MAKE) liberty_compare liberty_compare_bad

eco_checks: $(FUNC_ECO_VIEWS_FILES) $(FUNC_ECO_DESIGN)
	$(FUNC_ECO_MAKE) own_checks clock_table clock_table_bad CHECKS_DB=$(FUNC_ECO_VIEWS_DB) \
	  CHECKS_DIR=$(FUNC_ECO_DIR)/checks CHECKS_RTL=$(FUNC_ECO_SRC)/rtl CLOCK_TABLE_RUN="$(CLOCK_TABLE_RUN)"

# the checks that need only the patched sources
eco_function: $(FUNC_ECO_DESIGN)
	signoff run $(FUNC_ECO_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/eco_function
