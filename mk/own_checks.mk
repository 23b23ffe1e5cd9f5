BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

VT_SHARE := openroad -python -no_splash -exit scripts/vt_share.py
VT_SHARE_TILE ?= $(BUILD)/djt_tile/eco.odb
VT_SHARE_TOP ?= $(BUILD)/murex_djt/eco.odb
VT_SHARE_FAULT := $(BUILD)/vt_share/fault
IR_SPLIT_TILE ?= $(BUILD)/signoff/djt_tile/report.json
IR_SPLIT_TOP ?= $(BUILD)/signoff/murex_djt/report.json
IR_SPLIT_FAULT := $(BUILD)/ir_split/fault.log

.PHONY: vt-share-tile vt-share-top vt-share-fault ir-split ir-split-fault

# The databases and reports are left out of the prerequisites, to keep these checks from starting a build or a
# sign-off run. A missing input fails in the scripts.
vt-share-tile:
	$(VT_SHARE) --odb $(VT_SHARE_TILE)

vt-share-top:
	$(VT_SHARE) --odb $(VT_SHARE_TOP)

ir-split:
	python3 scripts/ir_split.py --tile $(IR_SPLIT_TILE) --top $(IR_SPLIT_TOP)

# faults
# Four of the netlist's ten logic cells are SLVT. Its fillers, taps and decaps are mostly LVT and would bring the
# share under the limit if they were counted.
vt-share-fault:
	@rm -f $(VT_SHARE_FAULT).odb
	@mkdir -p $(dir $(VT_SHARE_FAULT))
	@env FLOW_HOME=$(FLOW_HOME) NETLIST=tests/cases/vt_share_slvt.v TOP=vt_share_slvt DB=$(VT_SHARE_FAULT).odb \
		openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(VT_SHARE_FAULT).build.log 2>&1 \
		|| { tail -5 $(VT_SHARE_FAULT).build.log; exit 1; }
	@$(VT_SHARE) --odb $(VT_SHARE_FAULT).odb > $(VT_SHARE_FAULT).log 2>&1; status=$$?; \
		grep "^VT SHARE" $(VT_SHARE_FAULT).log; \
	test $$status -eq 1 && grep -q "^VT SHARE FAIL .*: SLVT 4 of 10 logic cells, 40.0%" $(VT_SHARE_FAULT).log
	@echo "vt share failed on the SLVT-heavy netlist, as it must"

# The top's VDD drop is over its 2% share, and only VDD may fail.
ir-split-fault:
	@mkdir -p $(dir $(IR_SPLIT_FAULT))
	@python3 scripts/ir_split.py --tile tests/cases/ir_split_tile.json --top tests/cases/ir_split_top.json \
		> $(IR_SPLIT_FAULT); status=$$?; cat $(IR_SPLIT_FAULT); \
	test $$status -eq 1 \
		&& grep -q "^VDD .*= 3.200 %.*, fail$$" $(IR_SPLIT_FAULT) \
		&& grep -q "^VSS .*, pass$$" $(IR_SPLIT_FAULT) \
		&& test "$$(tail -1 $(IR_SPLIT_FAULT))" = "IR SPLIT FAIL"
	@echo "ir split failed on the top's VDD drop, as it must"
