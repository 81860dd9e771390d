BUILD_DIR ?= build/outflow_dec
OPENROAD ?= openroad -no_init -no_splash -threads 4 -exit
CHECKS_DB ?= $(BUILD_DIR)/3_3_place.odb
CHECKS_DIR ?= $(BUILD_DIR)/checks
SCAN_CHAINS ?= $(dir $(CHECKS_DB))scan_chains.tsv
SCAN_ORDER ?= $(dir $(CHECKS_DB))scan_order.txt
CHECKS_RTL ?= rtl

.PHONY: own_checks scan_shift scan_shift_bad reset_x reset_x_bad reset_start reset_start_bad vt_share vt_share_bad \
  registers_clocked registers_clocked_bad limits_late_step

own_checks: scan_shift scan_shift_bad reset_x reset_x_bad reset_start reset_start_bad vt_share vt_share_bad registers_clocked registers_clocked_bad \
  limits_late_step

# scan shift through every chain of the database's netlist
scan_shift: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@CHECK_DB=$(CHECKS_DB) NETLIST=$(CHECKS_DIR)/scan_shift/netlist.v \
	  $(OPENROAD) tests/scan_shift/netlist.tcl > $(CHECKS_DIR)/scan_shift/netlist.log 2>&1 || \
	  { echo "scan_shift FAIL: no netlist from $(CHECKS_DB)"; exit 1; }
	@tests/scan_shift/run.sh $(CHECKS_DIR)/scan_shift/netlist.v $(SCAN_CHAINS) $(SCAN_ORDER) $(CHECKS_DIR)/scan_shift

# the same check must reject two stages of chain 3 swapped and chain 12 cut
scan_shift_bad: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@CHECK_DB=$(CHECKS_DB) SCAN_ORDER=$(SCAN_ORDER) NETLIST=$(CHECKS_DIR)/scan_shift_bad/netlist.v \
	  $(OPENROAD) tests/cases/bad_scan_order.tcl > $(CHECKS_DIR)/scan_shift_bad/netlist.log 2>&1 || \
	  { echo "scan_shift_bad FAIL: no netlist from tests/cases/bad_scan_order.tcl"; exit 1; }
	@log=$(CHECKS_DIR)/scan_shift_bad/run.log; \
	if tests/scan_shift/run.sh $(CHECKS_DIR)/scan_shift_bad/netlist.v $(SCAN_CHAINS) $(SCAN_ORDER) \
	    $(CHECKS_DIR)/scan_shift_bad > $$log 2>&1; then \
	  echo "scan_shift_bad FAIL: scan_shift passed a netlist with chain 3 reordered and chain 12 cut"; exit 1; \
	elif grep -q "^chain 3: [0-9]* flops, 0 scan_out mismatches, [1-9]" $$log && \
	     grep -q "^chain 12: [0-9]* flops, [1-9][0-9]* scan_out" $$log && \
	     [ "$$(grep -c '^chain [0-9]*: [0-9]* flops' $$log)" -eq 2 ]; then \
	  echo "scan_shift_bad PASS: scan_shift found the swapped stages of chain 3 and the cut in chain 12"; \
	else \
	  tail -n 5 $$log; echo "scan_shift_bad FAIL: scan_shift failed other than on chains 3 and 12 (see $$log)"; exit 1; \
	fi

# no output unknown after reset, in a four-state simulation of the RTL
reset_x:
	@tests/reset_x/run.sh $(CHECKS_RTL) $(CHECKS_DIR)/reset_x

# the same check must reject loop-code registers without a reset
reset_x_bad:
	@rm -rf $(CHECKS_DIR)/reset_x_bad
	@mkdir -p $(CHECKS_DIR)/reset_x_bad/rtl
	@cp -r $(CHECKS_RTL)/. $(CHECKS_DIR)/reset_x_bad/rtl/
	@patch -s -p1 -d $(CHECKS_DIR)/reset_x_bad < tests/cases/reset_x_loop_code.patch || \
	  { echo "reset_x_bad FAIL: tests/cases/reset_x_loop_code.patch does not apply"; exit 1; }
	@log=$(CHECKS_DIR)/reset_x_bad/run.log; \
	if tests/reset_x/run.sh $(CHECKS_DIR)/reset_x_bad/rtl $(CHECKS_DIR)/reset_x_bad > $$log 2>&1; then \
	  echo "reset_x_bad FAIL: reset_x passed loop-code registers without a reset"; exit 1; \
	elif grep -q "^mod_i_loop is unknown" $$log && grep -q "^reset_x FAIL" $$log; then \
	  echo "reset_x_bad PASS: reset_x found mod_i_loop unknown after reset"; \
	else \
	  tail -n 5 $$log; echo "reset_x_bad FAIL: reset_x failed other than on mod_i_loop (see $$log)"; exit 1; \
	fi

# the reset sequencer from every power-up state of its state, count, divider and synchronizer
reset_start:
	@tests/reset_start/run.sh $(CHECKS_RTL) $(CHECKS_DIR)/reset_start

# the same check must reject the sequencer whose clear ends only at a count of 3, so that a power-up
# count above 3 wraps
reset_start_bad:
	@rm -rf $(CHECKS_DIR)/reset_start_bad
	@mkdir -p $(CHECKS_DIR)/reset_start_bad/rtl
	@cp -r $(CHECKS_RTL)/. $(CHECKS_DIR)/reset_start_bad/rtl/
	@patch -s -p1 -d $(CHECKS_DIR)/reset_start_bad < tests/cases/reset_start_clear_wrap.patch || \
	  { echo "reset_start_bad FAIL: tests/cases/reset_start_clear_wrap.patch does not apply"; exit 1; }
	@log=$(CHECKS_DIR)/reset_start_bad/run.log; \
	if tests/reset_start/run.sh $(CHECKS_DIR)/reset_start_bad/rtl $(CHECKS_DIR)/reset_start_bad > $$log 2>&1; then \
	  echo "reset_start_bad FAIL: reset_start passed a clear that wraps from a power-up count"; exit 1; \
	elif grep -q "^start state 1 count 4 .*: release edge R is 25 edges after the rise" $$log && \
	     ! grep -q "^start state [023] " $$log && grep -q "^reset_start FAIL" $$log; then \
	  grep "^reset_start:" $$log; \
	  echo "reset_start_bad PASS: reset_start found the late release from a clear that starts above 3"; \
	else \
	  tail -n 5 $$log; echo "reset_start_bad FAIL: reset_start failed other than on the clear's count (see $$log)"; exit 1; \
	fi

# SLVT share and utilization of the database
vt_share: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)/vt_share
	@log=$(CHECKS_DIR)/vt_share/vt_share.log; \
	CHECK_DB=$(CHECKS_DB) $(OPENROAD) tests/vt_share/vt_share.tcl > $$log 2>&1; \
	grep -E "^(database|utilization|vt_share)" $$log; \
	grep -q "^vt_share PASS" $$log || grep -q "^vt_share FAIL" $$log || \
	  { echo "vt_share FAIL: openroad stopped (see $$log)"; exit 1; }; \
	grep -q "^vt_share PASS" $$log

# the same check must reject a third of the LVT cells swapped to SLVT
vt_share_bad: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)/vt_share_bad
	@CHECK_DB=$(CHECKS_DB) BAD_DB=$(CHECKS_DIR)/vt_share_bad/bad_slvt_swap.odb \
	  $(OPENROAD) tests/cases/bad_slvt_swap.tcl > $(CHECKS_DIR)/vt_share_bad/swap.log 2>&1 || \
	  { echo "vt_share_bad FAIL: no database from tests/cases/bad_slvt_swap.tcl"; exit 1; }
	@log=$(CHECKS_DIR)/vt_share_bad/vt_share.log; \
	if CHECK_DB=$(CHECKS_DIR)/vt_share_bad/bad_slvt_swap.odb $(OPENROAD) tests/vt_share/vt_share.tcl > $$log 2>&1; then \
	  echo "vt_share_bad FAIL: vt_share passed a database with a third of its cells in SLVT"; exit 1; \
	elif grep -q "^vt_share FAIL: .*SLVT share" $$log; then \
	  echo "vt_share_bad PASS: vt_share found the SLVT share over its bound"; \
	else \
	  tail -n 5 $$log; echo "vt_share_bad FAIL: vt_share failed other than on the SLVT share (see $$log)"; exit 1; \
	fi

# every register clocked and every endpoint constrained, in both modes, on the database
registers_clocked: $(CHECKS_DB)
	@mkdir -p $(CHECKS_DIR)/registers_clocked
	@for mode in func shift; do \
	  log=$(CHECKS_DIR)/registers_clocked/$$mode.log; \
	  BUILD_DIR=$(CHECKS_DIR)/registers_clocked CHECK_DB=$(CHECKS_DB) MODE=$$mode $(OPENROAD) flow/check_clocked.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^check_clocked PASS|^FAIL" $$log || echo "check_clocked FAIL: openroad stopped (see $$log)"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# the same check must reject the netlist that synthesis gives with its held-open clock gates kept
registers_clocked_bad:
	@rm -rf $(CHECKS_DIR)/registers_clocked_bad
	@mkdir -p $(CHECKS_DIR)/registers_clocked_bad/logs
	@bad=$(CHECKS_DIR)/registers_clocked_bad; \
	{ BUILD_DIR=$$bad KEEP_OPEN_CLOCK_GATES=1 $(YOSYS) -q -l $$bad/logs/1_synth.log -c flow/synth.tcl > /dev/null && \
	  BUILD_DIR=$$bad $(OPENROAD) -log $$bad/logs/2_1_floorplan.log flow/floorplan.tcl > /dev/null; } || \
	  { echo "registers_clocked_bad FAIL: no floorplan of the netlist with its open clock gates kept"; exit 1; }; \
	log=$$bad/check.log; \
	if BUILD_DIR=$$bad CHECK_DB=$$bad/2_1_floorplan.odb MODE=func $(OPENROAD) flow/check_clocked.tcl > $$log 2>&1; then \
	  echo "registers_clocked_bad FAIL: check_clocked passed the netlist with its open clock gates kept"; exit 1; \
	elif grep -q "^FAIL: func mode: 0 register clock pins without a clock, [1-9][0-9]* without their active edge (.*u_retune\." $$log; then \
	  grep "^FAIL" $$log | cut -c1-160; \
	  echo "registers_clocked_bad PASS: check_clocked found the registers behind the open clock gates"; \
	else \
	  tail -n 5 $$log; echo "registers_clocked_bad FAIL: check_clocked failed other than on those registers (see $$log)"; exit 1; \
	fi

# the main bench's limits run must fail at both grades on a design whose first step after each load comes
# one settled dump late
LATE_STEP_DIR := $(abspath $(SIGNOFF_OUT))/limits_late_step
LATE_STEP_PATCH ?= tests/cases/limits_first_step_late.patch

limits_late_step:
	@rm -rf $(LATE_STEP_DIR)
	@mkdir -p $(LATE_STEP_DIR)/project
	@cp -r rtl tb macros model tests doc signoff design.json design_1229.json $(LATE_STEP_DIR)/project/
	@patch -s -p1 -d $(LATE_STEP_DIR)/project < $(LATE_STEP_PATCH) || \
	  { echo "limits_late_step FAIL: $(LATE_STEP_PATCH) does not apply"; exit 1; }
	@for config in outflow_dec outflow_dec_1229; do \
	  log=$(LATE_STEP_DIR)/$$config.log; \
	  ( cd $(LATE_STEP_DIR)/project && signoff run signoff/$$config.toml --only bench --out $(LATE_STEP_DIR)/$$config ) \
	    > $$log 2>&1; \
	  runlog=$(LATE_STEP_DIR)/$$config/bench/run.test=limits.log; \
	  if grep -q "^SIGNOFF PARTIAL" $$log && ! grep -q "fail run/" $$log; then \
	    echo "limits_late_step FAIL: $$config passed the bench with the first step one settled dump late"; exit 1; \
	  elif grep -q "fail run/test=limits: BENCH FAIL" $$log && \
	       grep -q "first step of state [0-9]* at R+[0-9]*, [0-9]* clk_fs edges after its codes loaded" $$runlog; then \
	    grep -m 1 "first step of state" $$runlog | sed "s/^/$$config: /"; \
	    echo "limits_late_step PASS: $$config fails the limits run on the late first step"; \
	  else \
	    tail -n 5 $$log; echo "limits_late_step FAIL: $$config did not fail on the first step's time (see $$log)"; exit 1; \
	  fi; \
	done
