FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build
KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_COPY ?= $(BUILD)/kit
OPENROAD ?= openroad -no_init -no_splash -exit
SHELL := /bin/bash

export FLOW_HOME THREADS
export FLOW_DIR ?= $(CURDIR)/flow
export PROJECT_DIR ?= $(CURDIR)
export KIT_COPY := $(abspath $(KIT_COPY))

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),\
	$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))
HANDOFF_KIT_COPIES := $(addprefix $(KIT_COPY)/,$(notdir $(HANDOFF_KIT_LIBS:.gz=)))

# databases and floorplan reports
# The databases are named by absolute path, so that a hand-off never starts the flow stages that write them.
HANDOFF_TILE_DB ?= $(BUILD)/djt_tile/eco.odb
HANDOFF_TOP_DB ?= $(BUILD)/murex_djt/eco.odb
HANDOFF_TILE_PLAN ?= $(BUILD)/djt_tile/reports/floorplan_summary.txt
HANDOFF_TOP_PLAN ?= $(BUILD)/murex_djt/reports/floorplan_plan.txt

# the Makefile's own, for use without it
define run_stage ?=
	@mkdir -p $(1)/reports $(1)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "%e s, %M kB" -o $(1)/reports/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
		|| { tail -20 $(1)/logs/$(2).log; exit 1; }
endef

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-check-tile handoff-check-top handoff-check-fault FORCE

# content stamps
# A view is written again when the content of its database, scripts or other inputs changes, not their dates.
# Only contents are hashed, so that a build folder can move.
define view_stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# views of one level
# $(1) level, $(2) database, $(3) more inputs of the timing models, $(4) more environment
define handoff_rules
$(1)_HANDOFF_WORK := $(HANDOFF)/$(1)/work
$(1)_HANDOFF_ENV := LEVEL=$(1) RUN_DIR=$(abspath $(HANDOFF)/$(1)/work) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) \
	HANDOFF_DB=$(abspath $(2)) $(4)
$(1)_HANDOFF_FLOW := flow/handoff.tcl flow/extract.tcl flow/common.tcl flow/settings.tcl flow/$(1)/settings.tcl
$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc))
$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/$(1),.gds $(HANDOFF_CORNERS:%=_%.spef)) $$($(1)_HANDOFF_VIEWS)

$(HANDOFF)/$(1)/$(1).gds: $(abspath $(basename $(2)).gds)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@.tmp && mv $$@.tmp $$@

# The stamps of the pattern rules would be removed as intermediate files after each run.
.PRECIOUS: $(HANDOFF)/$(1)/stamps/spef_% $(HANDOFF)/$(1)/stamps/lib_%

$(HANDOFF)/$(1)/stamps/lef $(HANDOFF)/$(1)/stamps/netlist: $(abspath $(2)) $$($(1)_HANDOFF_FLOW) FORCE
	$$(call view_stamp)

$(HANDOFF)/$(1)/stamps/spef_%: $(abspath $(2)) $$($(1)_HANDOFF_FLOW) FORCE
	$$(call view_stamp)

$(HANDOFF)/$(1)/stamps/lib_%: $(abspath $(2)) $$($(1)_HANDOFF_FLOW) constraints/$(1).func.sdc $(3) FORCE
	$$(call view_stamp)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/stamps/lef
	$$(call run_stage,$$($(1)_HANDOFF_WORK),lef,env $$($(1)_HANDOFF_ENV) VIEW=lef $$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/stamps/netlist
	$$(call run_stage,$$($(1)_HANDOFF_WORK),netlist,env $$($(1)_HANDOFF_ENV) VIEW=netlist $$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/stamps/spef_%
	$$(call run_stage,$$($(1)_HANDOFF_WORK),spef_$$*,env $$($(1)_HANDOFF_ENV) VIEW=spef_$$* $$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/stamps/lib_% | $$(HANDOFF_KIT_COPIES)
	$$(call run_stage,$$($(1)_HANDOFF_WORK),lib_$$*,env $$($(1)_HANDOFF_ENV) VIEW=$$* $$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/$(1)/manifest.txt: $$($(1)_HANDOFF_FILES)
	@echo "# $(1) from $(2)" > $$@.tmp
	@cd $$(@D) && for file in $$(notdir $$^); do \
		printf '%-24s %12d  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1); \
	done >> manifest.txt.tmp
	@mv $$@.tmp $$@
	@cat $$@
endef

# The top's timing models stand on the tile's hand-off models of the same corner.
$(eval $(call handoff_rules,djt_tile,$(HANDOFF_TILE_DB),,))
$(eval $(call handoff_rules,murex_djt,$(HANDOFF_TOP_DB),$(HANDOFF)/djt_tile/djt_tile_%.lib,\
	VIEWS_DIR=$(abspath $(HANDOFF)/djt_tile)))

handoff: handoff-tile handoff-top

handoff-tile: $(HANDOFF)/djt_tile/manifest.txt

handoff-top: $(HANDOFF)/murex_djt/manifest.txt

# checks
# They need no layout or parasitics, so they also run on a top that is not detail-routed yet.
# $(1) level, $(2) floorplan report, $(3) abstract, $(4) timing models as CORNER=FILE, slowest first
handoff_check = python3 scripts/check_views.py --design $(1) --netlist $(HANDOFF)/$(1)/$(1).v --lef $(3) --lib $(4) \
	--sdc $(HANDOFF)/$(1)/$(1).func.sdc --plan $(2) --cell-lef '$(KIT)/lef/asap7sc7p5t_28_*_1x_*.lef'
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).lib)

handoff-check: handoff-check-tile handoff-check-top

handoff-check-tile: $(djt_tile_HANDOFF_VIEWS)
	$(call handoff_check,djt_tile,$(HANDOFF_TILE_PLAN),$(HANDOFF)/djt_tile/djt_tile.lef,$(call handoff_libs,djt_tile))

handoff-check-top: $(murex_djt_HANDOFF_VIEWS)
	$(call handoff_check,murex_djt,$(HANDOFF_TOP_PLAN),$(HANDOFF)/murex_djt/murex_djt.lef,$(call handoff_libs,murex_djt))

# The check must reject a tile abstract that lost a port, and models whose corners are swapped.
HANDOFF_FAULT_PIN ?= rst_west_n
HANDOFF_FAULT := $(HANDOFF)/fault
handoff_drop_pin = $$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == pin {skip = 0}
handoff_swapped = $(foreach pair,SS=FF TT=TT FF=SS,$(subst =,=$(HANDOFF)/djt_tile/djt_tile_,$(pair)).lib)

handoff-check-fault: $(djt_tile_HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_FAULT)
	awk -v pin='$(HANDOFF_FAULT_PIN)' '$(handoff_drop_pin)' $(HANDOFF)/djt_tile/djt_tile.lef > $(HANDOFF_FAULT)/djt_tile.lef
	! $(call handoff_check,djt_tile,$(HANDOFF_TILE_PLAN),$(HANDOFF_FAULT)/djt_tile.lef,$(call handoff_libs,djt_tile)) \
		> $(HANDOFF_FAULT)/pin.log
	grep -F 'FAIL: LEF has no pin for port $(HANDOFF_FAULT_PIN)' $(HANDOFF_FAULT)/pin.log
	! $(call handoff_check,djt_tile,$(HANDOFF_TILE_PLAN),$(HANDOFF)/djt_tile/djt_tile.lef,$(handoff_swapped)) \
		> $(HANDOFF_FAULT)/corners.log
	grep -m 3 'FAIL: .* clock-to-output of .* not below' $(HANDOFF_FAULT)/corners.log
