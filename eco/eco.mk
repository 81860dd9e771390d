# release 1.3: the tracking limit flags as a functional ECO on the routed database of release 1.2
FUNC_ECO_CONFIG := signoff/outflow_dec_eco.toml
FUNC_ECO_DIR := build/eco
FUNC_ECO_SRC := $(FUNC_ECO_DIR)/src
FUNC_ECO_STAMPS := $(FUNC_ECO_DIR)/stamps
FUNC_ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
FUNC_ECO_DESIGN := $(FUNC_ECO_SRC)/design.json
FUNC_ECO_NETLIST := $(FUNC_ECO_DIR)/synth/1_synth.v

.PHONY: eco_copy eco_netlist eco_function

eco_copy: $(FUNC_ECO_DESIGN)
eco_netlist: $(FUNC_ECO_NETLIST)

$(FUNC_ECO_STAMPS)/copy: stamps_always
	@$(STAMP) $@ $(RTL_FILES) tb/outflow_dec_tb.sv model/outflow_model.py design.json $(FUNC_ECO_PATCHES)
$(FUNC_ECO_STAMPS)/synth: $(FUNC_ECO_DESIGN) stamps_always
	@$(STAMP) $@ $(FUNC_ECO_SRC)/rtl/*.sv flow/synth.tcl $(FLOW_SETUP)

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

# the checks that need only the patched sources
eco_function: $(FUNC_ECO_DESIGN)
	signoff run $(FUNC_ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function
