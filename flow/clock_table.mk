CLOCK_TABLE ?= $(BUILD_DIR)/reports/clock_table.txt
CLOCK_TABLE_DOC ?= doc/clock_table.rst
CLOCK_TABLE_RUN ?= unnamed run
CLOCK_TABLE_PARTS := $(foreach corner,SS FF,$(BUILD_DIR)/reports/clock_table_$(corner).txt $(BUILD_DIR)/reports/clock_table_$(corner).rst)

.PHONY: clock_table clock_table_bad

# one session per corner; a corner that writes no table leaves the document as it was
clock_table: $(FINAL_DB)
	@rm -f $(CLOCK_TABLE_PARTS); \
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/clock_table_$$corner.log flow/clock_table.tcl || status=1; \
	done; \
	cat $(BUILD_DIR)/reports/clock_table_SS.txt $(BUILD_DIR)/reports/clock_table_FF.txt > $(CLOCK_TABLE) || status=1; \
	cat $(CLOCK_TABLE); \
	if [ -f $(BUILD_DIR)/reports/clock_table_SS.rst ] && [ -f $(BUILD_DIR)/reports/clock_table_FF.rst ]; then \
	  { printf '%s\n' \
	      '=======================' 'Outflow-DEC Clock Table' '=======================' '' \
	      'This page holds the measured insertion delay and skew of every clock of the block, at each crossing' \
	      'between clocks and against each set_max_delay bound, as written by ``make clock_table`` in run' \
	      '``$(CLOCK_TABLE_RUN)``.' '' \
	      'Latency is counted from the clock port to a register clock pin, midway between early and late' \
	      'arrival, and skew is the spread of the latencies in a row. A crossing row holds the registers of' \
	      'either clock that launch to or capture from the other, and a bounded row holds the data path delay' \
	      'of each endpoint, setup time included.' ''; \
	    cat $(BUILD_DIR)/reports/clock_table_SS.rst; \
	    echo; \
	    cat $(BUILD_DIR)/reports/clock_table_FF.rst; \
	  } > $(CLOCK_TABLE_DOC).part && mv $(CLOCK_TABLE_DOC).part $(CLOCK_TABLE_DOC) || status=1; \
	else \
	  echo "clock table: a corner wrote no table, $(CLOCK_TABLE_DOC) not written"; status=1; \
	fi; \
	exit $$status

# the table must reject targets tightened tenfold, with the misses in its report
CLOCK_TABLE_SCALED := $(BUILD_DIR)/reports/clock_table_SS_scaled.txt

clock_table_bad: $(FINAL_DB)
	@rm -f $(CLOCK_TABLE_SCALED); \
	if CORNER=SS TARGET_SCALE=0.1 $(BACKEND_OPENROAD) -log $(BUILD_DIR)/logs/clock_table_bad.log flow/clock_table.tcl \
	    > /dev/null; then \
	  echo "clock table accepted targets scaled by 0.1"; exit 1; \
	elif ! grep -q MISSED $(CLOCK_TABLE_SCALED) 2> /dev/null; then \
	  echo "clock table stopped without a report of targets scaled by 0.1"; exit 1; \
	else \
	  echo "clock table rejected targets scaled by 0.1, as it must"; \
	fi
