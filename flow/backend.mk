# clock tree, routing, finishing and the clock table, after placement (flow.mk)
CTS_DB := $(BUILD_DIR)/4_1_cts.odb
HOLD_DB := $(BUILD_DIR)/4_2_hold.odb
GRT_DB := $(BUILD_DIR)/5_1_grt.odb
GRT_HOLD_DB := $(BUILD_DIR)/5_1_grt_hold_FF.odb
GRT_SHIFT_FF_DB := $(BUILD_DIR)/5_1_grt_shift_FF.odb
GRT_SHIFT_SS_DB := $(BUILD_DIR)/5_1_grt_shift_SS.odb
ROUTE_DB := $(BUILD_DIR)/5_2_route.odb
ECO_SETUP_DB := $(BUILD_DIR)/5_3_eco_setup.odb
ECO_HOLD_DB := $(BUILD_DIR)/5_4_eco_hold.odb
ECO_SHIFT_DB := $(BUILD_DIR)/5_4_eco_shift.odb
ECO_DB := $(BUILD_DIR)/5_5_eco.odb
SWAP_DB := $(BUILD_DIR)/5_6_swap.odb
FINAL_DB := $(BUILD_DIR)/6_final.odb
FINAL_GDS := $(BUILD_DIR)/6_final.gds
FINAL_DEF := $(BUILD_DIR)/6_final.def
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
BACKEND_SETUP := $(FLOW_SETUP) flow/common.tcl flow/backend_setup.tcl flow/corners.tcl flow/estimate.tcl
ROUTE_SETUP := $(BACKEND_SETUP) flow/route_setup.tcl

# eight threads (flow/backend_setup.tcl); BACKEND_CPUS (for example 0-7) pins them
BACKEND_CPUS ?=
BACKEND_OPENROAD ?= $(if $(BACKEND_CPUS),taskset -c $(BACKEND_CPUS) )openroad -no_init -no_splash -exit

.PHONY: cts hold grt grt_hold route eco swap finish signoff_views

cts: $(CTS_DB)
hold: $(HOLD_DB)
grt: $(GRT_DB)
grt_hold: $(GRT_SHIFT_SS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
swap: $(SWAP_DB)
finish: $(FINAL_DB) $(FINAL_GDS)
signoff_views: $(FINAL_DB) $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST)

$(STAMPS)/cts: $(PLACE_DB) $(PLACE_CLOCKED) stamps_always
	@$(STAMP) $@ $(PLACE_DB) $(FUNC_SDC) flow/cts.tcl $(BACKEND_SETUP)
$(STAMPS)/hold: $(CTS_DB) stamps_always
	@$(STAMP) $@ $(CTS_DB) $(FUNC_SDC) flow/hold.tcl $(BACKEND_SETUP)
$(STAMPS)/grt: $(HOLD_DB) stamps_always
	@$(STAMP) $@ $(HOLD_DB) $(FUNC_SDC) flow/route.tcl $(ROUTE_SETUP)
$(STAMPS)/grt_hold_FF: $(GRT_DB) stamps_always
	@$(STAMP) $@ $(GRT_DB) $(FUNC_SDC) flow/grt_hold.tcl $(ROUTE_SETUP)
$(STAMPS)/grt_shift_FF: $(GRT_HOLD_DB) stamps_always
	@$(STAMP) $@ $(GRT_HOLD_DB) $(SHIFT_SDC) flow/grt_hold.tcl $(ROUTE_SETUP)
$(STAMPS)/grt_shift_SS: $(GRT_SHIFT_FF_DB) stamps_always
	@$(STAMP) $@ $(GRT_SHIFT_FF_DB) $(SHIFT_SDC) flow/grt_hold.tcl $(ROUTE_SETUP)
$(STAMPS)/drt: $(GRT_SHIFT_SS_DB) stamps_always
	@$(STAMP) $@ $(GRT_SHIFT_SS_DB) flow/drt.tcl $(ROUTE_SETUP)
$(STAMPS)/eco_setup: $(ROUTE_DB) stamps_always
	@$(STAMP) $@ $(ROUTE_DB) $(FUNC_SDC) flow/eco.tcl flow/extract.tcl $(ROUTE_SETUP)
$(STAMPS)/eco_hold: $(ECO_SETUP_DB) stamps_always
	@$(STAMP) $@ $(ECO_SETUP_DB) $(FUNC_SDC) flow/eco.tcl flow/extract.tcl $(ROUTE_SETUP)
$(STAMPS)/eco_shift: $(ECO_HOLD_DB) stamps_always
	@$(STAMP) $@ $(ECO_HOLD_DB) $(SHIFT_SDC) flow/eco.tcl flow/extract.tcl $(ROUTE_SETUP)
$(STAMPS)/eco_slew: $(ECO_SHIFT_DB) stamps_always
	@$(STAMP) $@ $(ECO_SHIFT_DB) $(FUNC_SDC) flow/eco.tcl flow/extract.tcl $(ROUTE_SETUP)
$(STAMPS)/swap: $(ECO_DB) stamps_always
	@$(STAMP) $@ $(ECO_DB) $(BUILD_DIR)/objects/5_5_eco.spef $(FUNC_SDC) $(SHIFT_SDC) flow/eco_swap.tcl $(BACKEND_SETUP)
$(STAMPS)/finish: $(SWAP_DB) stamps_always
	@$(STAMP) $@ $(SWAP_DB) flow/finish.tcl flow/stream_gds.py $(ROUTE_SETUP)

$(CTS_DB): $(STAMPS)/cts
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/4_1_cts.log flow/cts.tcl

$(HOLD_DB): $(STAMPS)/hold
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/4_2_hold.log flow/hold.tcl

$(GRT_DB): $(STAMPS)/grt
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt.log flow/route.tcl

# hold at FF in func mode, then in shift mode at FF and SS, each on a global route of its own
$(GRT_HOLD_DB): $(STAMPS)/grt_hold_FF
	HOLD_CORNER=FF HOLD_MODE=func HOLD_SDC=$(FUNC_SDC) HOLD_INPUT=5_1_grt HOLD_OUTPUT=5_1_grt_hold_FF \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt_hold_FF.log flow/grt_hold.tcl

$(GRT_SHIFT_FF_DB): $(STAMPS)/grt_shift_FF
	HOLD_CORNER=FF HOLD_MODE=shift HOLD_SDC=$(SHIFT_SDC) HOLD_INPUT=5_1_grt_hold_FF HOLD_OUTPUT=5_1_grt_shift_FF \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt_shift_FF.log flow/grt_hold.tcl

$(GRT_SHIFT_SS_DB): $(STAMPS)/grt_shift_SS
	HOLD_CORNER=SS HOLD_MODE=shift HOLD_SDC=$(SHIFT_SDC) HOLD_INPUT=5_1_grt_shift_FF HOLD_OUTPUT=5_1_grt_shift_SS \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_1_grt_shift_SS.log flow/grt_hold.tcl

$(ROUTE_DB): $(STAMPS)/drt
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_2_route.log flow/drt.tcl

# repair of what remains on the routed database: crossings, design rules and setup at SS, hold at FF in
# both modes, slew at SS, then one detailed route of every net
$(ECO_SETUP_DB): $(STAMPS)/eco_setup
	ECO_CORNER=SS ECO_REPAIR=setup ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco_setup \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_3_eco_setup.log flow/eco.tcl

$(ECO_HOLD_DB): $(STAMPS)/eco_hold
	ECO_CORNER=FF ECO_REPAIR=hold ECO_INPUT=5_3_eco_setup ECO_OUTPUT=5_4_eco_hold \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco_hold.log flow/eco.tcl

$(ECO_SHIFT_DB): $(STAMPS)/eco_shift
	ECO_CORNER=FF ECO_REPAIR=hold ECO_SDC=$(SHIFT_SDC) ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_4_eco_shift \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco_shift.log flow/eco.tcl

# slew at SS on the global route of every session's nets, then the detailed route
$(ECO_DB): $(STAMPS)/eco_slew
	ECO_CORNER=SS ECO_REPAIR=slew ECO_ROUTE=1 ECO_INPUT=5_4_eco_shift ECO_OUTPUT=5_5_eco \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_5_eco.log flow/eco.tcl

# slew and hold remnants mended by swaps of threshold flavour: slew at SS, hold at FF in func and shift
# mode, then setup at SS takes back hold swaps
$(SWAP_DB): $(STAMPS)/swap
	SWAP_CORNER=SS SWAP_SDC=$(FUNC_SDC) SWAP_CHECK=slew SWAP_INPUT=5_5_eco SWAP_OUTPUT=5_6_swap_slew \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_6_swap_slew.log flow/eco_swap.tcl
	SWAP_CORNER=FF SWAP_SDC=$(FUNC_SDC) SWAP_CHECK=hold SWAP_INPUT=5_6_swap_slew SWAP_OUTPUT=5_6_swap_func \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_6_swap_func.log flow/eco_swap.tcl
	SWAP_CORNER=FF SWAP_SDC=$(SHIFT_SDC) SWAP_CHECK=hold SWAP_INPUT=5_6_swap_func SWAP_OUTPUT=5_6_swap_shift \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_6_swap_shift.log flow/eco_swap.tcl
	SWAP_CORNER=SS SWAP_SDC=$(FUNC_SDC) SWAP_CHECK=setup SWAP_INPUT=5_6_swap_shift SWAP_OUTPUT=5_6_swap \
	  $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/5_6_swap.log flow/eco_swap.tcl

$(FINAL_DB) $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/finish
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/6_finish.log flow/finish.tcl
