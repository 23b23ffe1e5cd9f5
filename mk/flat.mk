# Flat timing and clock skew of the assembled top, on the hand-off views of both levels, and the tile models'
# agreement with flat timing.
FLAT_DIR ?= $(BUILD)/flat
TOP_NETLIST ?= $(BUILD)/handoff/murex_djt/murex_djt.v
TILE_NETLIST ?= $(BUILD)/handoff/djt_tile/djt_tile.v
# CORNER is set by each run, so these stay recursive; TOP_SPEF=none times the top's wires as ideal.
TOP_SPEF ?= $(BUILD)/handoff/murex_djt/murex_djt_$(CORNER).spef
TILE_SPEF ?= $(BUILD)/handoff/djt_tile/djt_tile_$(CORNER).spef
TOP_DB ?= $(BUILD)/murex_djt/eco.odb
SPREAD_TARGET ?= 100
NEIGHBOUR_TARGET ?= 30

FLAT_CORNERS := SS FF
FLAT_MODES := func shift
TIMING_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing_$(mode)_$(corner)))
SKEW_RUNS := $(foreach corner,$(FLAT_CORNERS),skew_func_$(corner))
AGREEMENT_RUNS := $(foreach corner,$(FLAT_CORNERS),agreement_$(corner))
FLAT_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow PROJECT_DIR=$(CURDIR) KIT_COPY=$(abspath $(BUILD)/kit) \
	VIEWS_DIR=$(abspath $(BUILD)/handoff/djt_tile) LEVEL=murex_djt

.PHONY: flat-timing clock-skew flat-timing-fault clock-skew-fault view-agreement \
	view-agreement-fault $(TIMING_RUNS) $(SKEW_RUNS) $(AGREEMENT_RUNS) fault_timing_func_SS fault_timing_shift_SS \
	fault_skew_func_FF fault_agreement_SS

# one session per check, mode and corner
# $(1) script, $(2) run name, $(3) extra SDC files. The run folder is emptied first, so a run that stops early
# leaves neither a verdict line nor an old summary. The port budgets' reference pins come from a session of the top
# alone, with the mode's own constraints, as in sign-off.
define flat_session
	@rm -rf $(FLAT_DIR)/$(2)
	@mkdir -p $(FLAT_DIR)/$(2)
	@echo "$(2): $(FLAT_DIR)/$(2)/run.log"
	@env $(FLAT_ENV) CORNER=$(CORNER) SDC_FILES="constraints/murex_djt.$(MODE).sdc" TOP_DB=$(TOP_DB) \
		TOP_SPEF=$(TOP_SPEF) OUT_DIR=$(FLAT_DIR)/$(2)/reference \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/flat_reference.tcl \
		> $(FLAT_DIR)/$(2)/reference.log 2>&1 || true
	@env $(FLAT_ENV) CORNER=$(CORNER) SDC_FILES="constraints/murex_djt.$(MODE).sdc $(3)" \
		TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_SPEF=$(TILE_SPEF) \
		REFERENCE_FILE=$(FLAT_DIR)/$(2)/reference/reference.txt \
		SPREAD_TARGET=$(SPREAD_TARGET) NEIGHBOUR_TARGET=$(NEIGHBOUR_TARGET) OUT_DIR=$(FLAT_DIR)/$(2) \
		/usr/bin/time -f "%e s, %M kB" -o $(FLAT_DIR)/$(2)/run.time \
		sta -no_init -no_splash -threads $(THREADS) -exit $(1) > $(FLAT_DIR)/$(2)/run.log 2>&1 || true
	@tail -1 $(FLAT_DIR)/$(2)/run.log
endef

# every run must end in a pass
# $(1) verdict, $(2) run names
define flat_verdict
	@failed=0; for run in $(2); do \
		if grep -qx "$(1) PASS" $(FLAT_DIR)/$$run/run.log; then echo "PASS  $$run"; \
		else echo "FAIL  $$run (see $(FLAT_DIR)/$$run/run.log)"; failed=1; fi; \
		echo "      $$(tail -1 $(FLAT_DIR)/$$run/run.time 2>/dev/null)"; done; \
	[ $$failed -eq 0 ]
endef

$(TIMING_RUNS) $(SKEW_RUNS) fault_timing_func_SS fault_timing_shift_SS fault_skew_func_FF: \
	CORNER = $(lastword $(subst _, ,$@))
$(TIMING_RUNS) $(SKEW_RUNS) fault_timing_func_SS fault_timing_shift_SS fault_skew_func_FF: \
	MODE = $(lastword $(filter $(FLAT_MODES),$(subst _, ,$@)))

$(TIMING_RUNS):
	$(call flat_session,scripts/flat_timing.tcl,$@,)

$(SKEW_RUNS):
	$(call flat_session,scripts/clock_skew.tcl,$@,)

flat-timing: $(TIMING_RUNS)
	$(call flat_verdict,FLAT TIMING,$(TIMING_RUNS))

clock-skew: $(SKEW_RUNS)
	$(call flat_verdict,CLOCK SKEW,$(SKEW_RUNS))

# faults
# The period is tightened to 500 ps, so the paths between tiles must fail setup.
fault_timing_func_SS:
	$(call flat_session,scripts/flat_timing.tcl,$@,tests/cases/flat_tight.sdc)

# With scan_en held high in shift, its paths into the tiles must be missing.
fault_timing_shift_SS:
	$(call flat_session,scripts/flat_timing.tcl,$@,tests/cases/flat_scan_en_held.sdc)

flat-timing-fault: fault_timing_func_SS fault_timing_shift_SS
	@grep -qx "FLAT TIMING FAIL" $(FLAT_DIR)/$</run.log
	@awk '$$1 ~ /^tile[0-9]_tile[0-9]$$/ && $$3 > 0 { found = 1 } END { exit !found }' $(FLAT_DIR)/$</summary.txt
	@echo "flat timing failed on the tightened period, as it must"
	@grep -qx "FLAT TIMING FAIL" $(FLAT_DIR)/fault_timing_shift_SS/run.log
	@grep -q "no paths from scan_en to " $(FLAT_DIR)/fault_timing_shift_SS/run.log
	@echo "flat timing failed on the held scan enable, as it must"

# Tile 3's clock cells are made 50% slow, so tile 2 must lead it by far more than the target.
fault_skew_func_FF:
	$(call flat_session,scripts/clock_skew.tcl,$@,tests/cases/flat_skewed.sdc)

clock-skew-fault: fault_skew_func_FF
	@grep -qx "CLOCK SKEW FAIL" $(FLAT_DIR)/$</run.log
	@grep -q "^FAIL tile2_tile3 " $(FLAT_DIR)/$</run.log
	@awk '$$1 == "tile2_tile3" && $$3 < -$(NEIGHBOUR_TARGET) { found = 1 } END { exit !found }' $(FLAT_DIR)/$</summary.txt
	@echo "clock skew failed on the slowed tile, as it must"

# tile models against flat timing
# The flat session with its reference pin comes first, then the top with every tile by its timing model, and the
# slack through a fixed sample of tile pins is compared. It is a report and holds the difference to no bound. It
# fails only when a session stops or a sample pin has no path. The model is named by file, so that no hand-off
# rule writes it again.
TILE_MODEL ?= $(BUILD)/handoff/djt_tile/djt_tile_$(CORNER).lib

# $(1) run name, $(2) tile model, $(3) flat run name
define model_session
	@mkdir -p $(FLAT_DIR)/$(1)/model
	@echo "$(1)/model: $(FLAT_DIR)/$(1)/model/run.log"
	@env $(FLAT_ENV) CORNER=$(CORNER) SDC_FILES="constraints/murex_djt.$(MODE).sdc" TOP_NETLIST=$(TOP_NETLIST) \
		TOP_SPEF=$(TOP_SPEF) TILE_MODEL=$(2) REFERENCE_FILE=$(FLAT_DIR)/$(3)/flat/reference/reference.txt \
		OUT_DIR=$(FLAT_DIR)/$(1)/model /usr/bin/time -f "%e s, %M kB" -o $(FLAT_DIR)/$(1)/model/run.time \
		sta -no_init -no_splash -threads $(THREADS) -exit scripts/view_agreement.tcl \
		> $(FLAT_DIR)/$(1)/model/run.log 2>&1 || true
	@tail -1 $(FLAT_DIR)/$(1)/model/run.log
	@python3 scripts/view_agreement.py --corner $(CORNER) --model $(FLAT_DIR)/$(1)/model/slack.txt \
		--flat $(FLAT_DIR)/$(3)/flat/slack.txt --out $(FLAT_DIR)/$(1)/table.txt
endef

$(AGREEMENT_RUNS) fault_agreement_SS: CORNER = $(lastword $(subst _, ,$@))
$(AGREEMENT_RUNS) fault_agreement_SS: MODE = func

$(AGREEMENT_RUNS):
	@rm -rf $(FLAT_DIR)/$@
	$(call flat_session,scripts/view_agreement.tcl,$@/flat,)
	$(call model_session,$@,$(TILE_MODEL),$@)

view-agreement: $(AGREEMENT_RUNS)
	@for run in $(AGREEMENT_RUNS); do tail -1 $(FLAT_DIR)/$$run/table.txt; \
		for session in flat model; do echo "      $$run/$$session $$(tail -1 $(FLAT_DIR)/$$run/$$session/run.time)"; done; \
	done

# The clock-to-output of one sampled pin is made 20% slow in the SS model, and the report must put the model's
# most pessimistic setup and most optimistic hold on that pin. The flat session of agreement_SS is reused, so that
# run must be there.
AGREEMENT_FAULT_PIN ?= merge_east_bx[2]

fault_agreement_SS:
	@test -f $(FLAT_DIR)/agreement_SS/flat/slack.txt || { echo "no flat session in $(FLAT_DIR)/agreement_SS"; exit 1; }
	@rm -rf $(FLAT_DIR)/agreement_fault_SS
	@mkdir -p $(FLAT_DIR)/agreement_fault_SS
	awk -v pin='$(AGREEMENT_FAULT_PIN)' -v factor=1.2 -f tests/cases/tile_model_slow_arc.awk $(TILE_MODEL) \
		> $(FLAT_DIR)/agreement_fault_SS/djt_tile_SS.lib
	$(call model_session,agreement_fault_SS,$(FLAT_DIR)/agreement_fault_SS/djt_tile_SS.lib,agreement_SS)

view-agreement-fault: fault_agreement_SS
	@case "$$(tail -1 $(FLAT_DIR)/agreement_fault_SS/table.txt)" in \
		*"setup -"*" ps (u_tile7/$(AGREEMENT_FAULT_PIN)) to "*", hold "*" to +"*" ps (u_tile7/$(AGREEMENT_FAULT_PIN))") ;; \
		*) exit 1 ;; esac
	@echo "the report shows the slowed arc of $(AGREEMENT_FAULT_PIN), as it must"
