BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# The flushes compile with at most 4 jobs, whatever the flow stages use.
SCAN_SHIFT_THREADS := $(firstword $(filter 1 2 3 4,$(THREADS)) 4)
SCAN_SHIFT := python3 scripts/scan_shift.py --build $(BUILD) --threads $(SCAN_SHIFT_THREADS) \
	--kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_TOP ?= $(BUILD)/murex_djt/eco.v
SCAN_SHIFT_FAULT := $(BUILD)/scan_shift/fault

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault

scan-shift-tile:
	$(SCAN_SHIFT) --level tile

scan-shift-top:
	$(SCAN_SHIFT) --level top --top $(SCAN_SHIFT_TOP)

# The broken tile must fail on chains 1 and 2 alone, each by its compare, so a run that cannot build does not
# count. Chain 1 keeps its stitch and is seen by the simulation only.
scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT_FAULT)
	@$(SCAN_SHIFT) --level tile --tile-filter tests/cases/scan_shift_break.sed --work $(SCAN_SHIFT_FAULT) \
		> $(SCAN_SHIFT_FAULT).log; status=$$?; cat $(SCAN_SHIFT_FAULT).log; \
	test $$status -eq 1 \
		&& grep -Eq '^chain 1 .*\(trace [0-9]+\).*, [1-9][0-9]* mismatches, fail' $(SCAN_SHIFT_FAULT).log \
		&& grep -Eq '^chain 2 .*, [1-9][0-9]* mismatches, fail' $(SCAN_SHIFT_FAULT).log \
		&& ! grep -Eq '^chain [03] .*fail' $(SCAN_SHIFT_FAULT).log \
		&& test "$$(tail -1 $(SCAN_SHIFT_FAULT).log)" = "SCAN SHIFT FAIL"
