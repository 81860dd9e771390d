# clock tree, routing, finishing and the clock table, after placement (flow.mk)
CTS_DB := $(BUILD_DIR)/4_1_cts.odb
HOLD_DB := $(BUILD_DIR)/4_2_hold.odb
GRT_DB := $(BUILD_DIR)/5_1_grt.odb
ROUTE_DB := $(BUILD_DIR)/5_2_route.odb
ECO_SETUP_DB := $(BUILD_DIR)/5_3_eco_setup.odb
ECO_HOLD_DB := $(BUILD_DIR)/5_4_eco_hold.odb
ECO_DB := $(BUILD_DIR)/5_5_eco.odb
SHIFT_SDC ?= constraints/shift.sdc
FINAL_DB := $(BUILD_DIR)/6_final.odb
FINAL_GDS := $(BUILD_DIR)/6_final.gds
FINAL_DEF := $(BUILD_DIR)/6_final.def
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
FINAL_LEF := $(BUILD_DIR)/6_final.lef
FINAL_SPEF := $(BUILD_DIR)/6_final.spef
CLOCK_TABLE := $(BUILD_DIR)/reports/clock_table.txt
BACKEND_SETUP := $(FLOW_SETUP) flow/common.tcl flow/backend_setup.tcl flow/corners.tcl

# eight threads (flow/backend_setup.tcl); BACKEND_CPUS (for example 8-13) pins them
BACKEND_CPUS ?=
BACKEND_OPENROAD ?= $(if $(BACKEND_CPUS),taskset -c $(BACKEND_CPUS) )openroad -no_init -no_splash -exit

.PHONY: cts hold grt route eco finish views signoff_views clock_table clock_table_bad

cts: $(CTS_DB)
hold: $(HOLD_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB) $(FINAL_GDS)
views: $(FINAL_LEF) $(FINAL_SPEF)
signoff_views: $(FINAL_DB) $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST)

$(STAMPS)/cts: $(PLACE_DB) stamps_always
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) flow/cts.tcl $(BACKEND_SETUP)
$(STAMPS)/hold: $(CTS_DB) stamps_always
	@$(STAMP) $@ $(CTS_DB) $(FUNC_SDC) flow/hold.tcl $(BACKEND_SETUP)
$(STAMPS)/grt: $(HOLD_DB) stamps_always
	@$(STAMP) $@ $(HOLD_DB) $(FUNC_SDC) flow/route.tcl $(BACKEND_SETUP)
$(STAMPS)/drt: $(GRT_DB) stamps_always
	@$(STAMP) $@ $(GRT_DB) flow/drt.tcl $(BACKEND_SETUP)
$(STAMPS)/eco_setup: $(ROUTE_DB) stamps_always
	@$(STAMP) $@ $(ROUTE_DB) $(FUNC_SDC) flow/eco.tcl $(BACKEND_SETUP)
$(STAMPS)/eco_hold: $(ECO_SETUP_DB) stamps_always
	@$(STAMP) $@ $(ECO_SETUP_DB) $(FUNC_SDC) flow/eco.tcl $(BACKEND_SETUP)
$(STAMPS)/eco_shift: $(ECO_HOLD_DB) stamps_always
	@$(STAMP) $@ $(ECO_HOLD_DB) $(SHIFT_SDC) flow/eco.tcl $(BACKEND_SETUP)
$(STAMPS)/finish: $(ROUTE_DB) stamps_always
	@$(STAMP) $@ $(ROUTE_DB) flow/finish.tcl flow/stream_gds.py $(BACKEND_SETUP)

$(CTS_DB): $(STAMPS)/cts
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/4_1_cts.log flow/cts.tcl

$(HOLD_DB): $(STAMPS)/hold
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/4_2_hold.log flow/hold.tcl

$(GRT_DB): $(STAMPS)/grt
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt.log flow/route.tcl

$(ROUTE_DB): $(STAMPS)/drt
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_2_route.log flow/drt.tcl

# repair on the routed database: design rules and setup at SS, hold at FF in both modes, then one
# incremental route of every touched net; not yet ahead of finish, since its detailed route stopped
# without a message in run F2
$(ECO_SETUP_DB): $(STAMPS)/eco_setup
	ECO_CORNER=SS ECO_REPAIR=setup ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco_setup \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_3_eco_setup.log flow/eco.tcl

$(ECO_HOLD_DB): $(STAMPS)/eco_hold
	ECO_CORNER=FF ECO_REPAIR=hold ECO_INPUT=5_3_eco_setup ECO_OUTPUT=5_4_eco_hold \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco_hold.log flow/eco.tcl

$(ECO_DB): $(STAMPS)/eco_shift
	ECO_CORNER=FF ECO_REPAIR=hold ECO_SDC=$(SHIFT_SDC) ECO_ROUTE=1 ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_5_eco \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_5_eco.log flow/eco.tcl

$(FINAL_DB) $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/finish
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/6_finish.log flow/finish.tcl

$(FINAL_LEF) $(FINAL_SPEF) &: $(FINAL_DB)
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/6_views.log flow/views.tcl

# insertion delay and skew per clock and crossing, one session per corner since the divided clocks mix corners
clock_table: $(FINAL_DB)
	@status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/clock_table_$$corner.log flow/clock_table.tcl || status=1; \
	done; \
	cat $(BUILD_DIR)/reports/clock_table_SS.txt $(BUILD_DIR)/reports/clock_table_FF.txt > $(CLOCK_TABLE); \
	cat $(CLOCK_TABLE); \
	exit $$status

# the table must reject targets tightened tenfold
clock_table_bad: $(FINAL_DB)
	@if CORNER=SS TARGET_SCALE=0.1 $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/clock_table_bad.log flow/clock_table.tcl \
	    > /dev/null; then \
	  echo "clock table accepted targets scaled by 0.1"; exit 1; \
	else \
	  echo "clock table rejected targets scaled by 0.1, as it must"; \
	fi
