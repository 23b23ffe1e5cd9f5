FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
JETS ?=

KIT := $(FLOW_HOME)/platforms/asap7
KIT_COPY := $(BUILD)/kit
TILE := djt_tile
TILE_RUN := $(BUILD)/$(TILE)$(if $(JETS),_j$(JETS))
TILE_DEFINES := $(if $(JETS),DJT_JETS_PER_TILE=$(JETS))
TOP := murex_djt
TILE_VIEWS_FROM ?=
TOP_RUN := $(BUILD)/$(TOP)$(if $(TILE_VIEWS_FROM),_tile_$(TILE_VIEWS_FROM))

export FLOW_HOME THREADS RTL_DIR
export FLOW_DIR := $(CURDIR)/flow
export PROJECT_DIR := $(CURDIR)
export KIT_COPY := $(abspath $(KIT_COPY))

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SHELL := /bin/bash

STAGES := synth floorplan pdn global_place place cts route finish

.PHONY: all tile top views kit clean-tile clean-top ci cases xcheck tile-check-gpl top-check-floorplan \
	top-check-floorplan-fault signoff own-checks bumps FORCE \
	$(foreach level,tile top,$(addprefix $(level)-,synth floorplan pdn gpl place cts route finish eco check)) tile-views
.DELETE_ON_ERROR:

all: tile top

tile: tile-place

top: top-place

# kit copies
# Liberty is gunzipped once outside the repository, for the tools that can't read the kit's archives, and the
# clock gates' arcs are made unconditional on the way.
KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,\
	$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))
KIT_COPIES := $(addprefix $(KIT_COPY)/,$(notdir $(KIT_LIBS:.gz=)))

kit: $(KIT_COPIES)

$(KIT_COPY)/%.lib: $(KIT)/lib/NLDM/%.lib.gz flow/clock_gate_arcs.sed
	@mkdir -p $(@D)
	gunzip -c $< | sed -f flow/clock_gate_arcs.sed > $@.tmp && mv $@.tmp $@

$(KIT_COPY)/%.lib: $(KIT)/lib/NLDM/%.lib flow/clock_gate_arcs.sed
	@mkdir -p $(@D)
	sed -f flow/clock_gate_arcs.sed $< > $@.tmp && mv $@.tmp $@

# content stamps
# A stage reruns when the hash of its scripts, settings, inputs and variables changes. The stamp is rewritten only
# then, so new dates alone do not start a stage.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# run a stage in a run folder, with its log and run time
define run_stage
	@mkdir -p $(1)/reports $(1)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "%e s, %M kB" -o $(1)/reports/$(2).time $(3) > $(1)/logs/$(2).log 2>&1 \
		|| { tail -20 $(1)/logs/$(2).log; exit 1; }
endef

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv $(RTL_DIR)/*.vh))

# tile views
# The top's flow reads the tile's hand-off abstract and timing models (mk/handoff.mk), written from the tile after
# its ECO, each corner in a session of its own, so that the flow and flat timing read the same views. An earlier
# stage can stand in for trials, for example HANDOFF_TILE_DB=build/djt_tile/cts.odb. CI has no routed tile, so
# TILE_VIEWS_FROM=global_place writes the views from that stage instead, into a hand-off folder of their own, and
# builds the top on them in a run folder of its own, so that neither is taken for the real ones.
HANDOFF := $(BUILD)/handoff$(if $(TILE_VIEWS_FROM),_$(TILE_VIEWS_FROM))
ifneq ($(TILE_VIEWS_FROM),)
HANDOFF_TILE_DB := $(TILE_RUN)/$(TILE_VIEWS_FROM).odb
endif
VIEWS := $(HANDOFF)/$(TILE)
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS)/$(TILE).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TILE)_$(corner).lib)
TILE_ENV = LEVEL=$(TILE) RUN_DIR=$(abspath $(TILE_RUN)) DEFINES="$(TILE_DEFINES)"
TOP_ENV = LEVEL=$(TOP) RUN_DIR=$(abspath $(TOP_RUN)) DEFINES="" VIEWS_DIR=$(abspath $(VIEWS)) \
	TILE_GDS=$(abspath $(TILE_RUN)/eco.gds)

# The hand-off rules name the tile's database by absolute path and so never start its flow; the top's flow does.
$(VIEW_FILES): | $(TILE_RUN)/$(or $(TILE_VIEWS_FROM),eco).odb

# The abstract of an earlier stage comes from the hand-off rules, its timing models from one session here.
ifneq ($(TILE_VIEWS_FROM),)
$(filter %.lib,$(VIEW_FILES)) &: $(HANDOFF_TILE_DB) scripts/placed_tile_models.tcl flow/common.tcl flow/settings.tcl \
		flow/$(TILE)/settings.tcl constraints/$(TILE).func.sdc | $(KIT_COPIES)
	$(call run_stage,$($(TILE)_HANDOFF_WORK),models,env $($(TILE)_HANDOFF_ENV) $(OPENROAD) scripts/placed_tile_models.tcl)
endif

# stage rules of one level
# $(1) level, $(2) run folder, $(3) environment, $(4) inputs that every stage after synthesis reads, $(5)
# synthesis variables
define level_rules
$(1)_SETTINGS := flow/settings.tcl flow/$(1)/settings.tcl
$(1)_FLOW := $$($(1)_SETTINGS) flow/common.tcl $$(wildcard constraints/$(1).*.sdc) $(4)

$(2)/stamps/synth: FORCE
	$$(call stamp,$$(RTL_FILES) flow/synth.tcl flow/abc.script $$($(1)_SETTINGS),$(5))

$(2)/stamps/floorplan: $(2)/synth.v $(4) FORCE
	$$(call stamp,$$< flow/floorplan.tcl flow/scan.tcl flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/outline.tcl) $$($(1)_FLOW))

$(2)/stamps/pdn: $(2)/floorplan.odb $(4) FORCE
	$$(call stamp,$$< flow/pdn.tcl $$(wildcard flow/$(1)/pdn.tcl) $$($(1)_FLOW))

$(2)/stamps/global_place: $(2)/pdn.odb $(4) FORCE
	$$(call stamp,$$< flow/global_place.tcl flow/gpl_checks.tcl flow/scan.tcl $$(wildcard flow/$(1)/global_place.tcl) $$($(1)_FLOW))

$(2)/stamps/place: $(2)/global_place.odb $(4) FORCE
	$$(call stamp,$$< flow/place.tcl flow/image.py flow/canvas.py $$(wildcard flow/$(1)/place.tcl) $$($(1)_FLOW))

$(2)/stamps/cts: $(2)/place.odb $(4) FORCE
	$$(call stamp,$$< flow/cts.tcl $$(wildcard flow/$(1)/cts.tcl) $$($(1)_FLOW))

$(2)/stamps/route: $(2)/cts.odb $(4) FORCE
	$$(call stamp,$$< flow/route.tcl $$(wildcard flow/$(1)/route.tcl) $$($(1)_FLOW))

$(2)/stamps/finish: $(2)/route.odb $(4) FORCE
	$$(call stamp,$$< flow/finish.tcl flow/fill_stream.tcl flow/image.py flow/canvas.py $$(wildcard flow/$(1)/finish.tcl) $$($(1)_FLOW))

$(2)/synth.v: $(2)/stamps/synth | $$(KIT_COPIES)
	$$(call run_stage,$(2),synth,env $(3) $$(YOSYS) -c flow/synth.tcl)

$(2)/floorplan.odb: $(2)/stamps/floorplan | $$(KIT_COPIES)
	$$(call run_stage,$(2),floorplan,env $(3) $$(OPENROAD) flow/floorplan.tcl)

$(2)/pdn.odb: $(2)/stamps/pdn | $$(KIT_COPIES)
	$$(call run_stage,$(2),pdn,env $(3) $$(OPENROAD) flow/pdn.tcl)

$(2)/global_place.odb: $(2)/stamps/global_place | $$(KIT_COPIES)
	$$(call run_stage,$(2),global_place,env $(3) $$(OPENROAD) flow/global_place.tcl)
	$$(call run_stage,$(2),global_place_checks,env $(3) $$(OPENROAD) flow/gpl_checks.tcl)

$(2)/place.odb: $(2)/stamps/place | $$(KIT_COPIES)
	$$(call run_stage,$(2),place,env $(3) $$(OPENROAD) flow/place.tcl)
	$$(call run_stage,$(2),image,openroad -python -no_splash flow/image.py $$@ $(2)/reports/place.png)

$(2)/cts.odb: $(2)/stamps/cts | $$(KIT_COPIES)
	$$(call run_stage,$(2),cts,env $(3) $$(OPENROAD) flow/cts.tcl)

$(2)/route.odb: $(2)/stamps/route | $$(KIT_COPIES)
	$$(call run_stage,$(2),route,env $(3) $$(OPENROAD) flow/route.tcl)

$(2)/final.odb: $(2)/stamps/finish | $$(KIT_COPIES)
	$$(call run_stage,$(2),finish,env $(3) $$(OPENROAD) flow/finish.tcl)

$(2)/stamps/eco: $(2)/final.odb $(4) FORCE
	$$(call stamp,$$< flow/eco.tcl flow/eco_endpoints.tcl flow/extract.tcl flow/fill_stream.tcl $$(wildcard flow/$(1)/finish.tcl) $$(wildcard flow/$(1)/eco.tcl) $$($(1)_FLOW))

$(2)/eco.odb: $(2)/stamps/eco | $$(KIT_COPIES)
	$$(call run_stage,$(2),eco,env $(3) $$(OPENROAD) flow/eco.tcl)
endef

$(eval $(call level_rules,$(TILE),$(TILE_RUN),$(TILE_ENV),,$(TILE_DEFINES)))
$(eval $(call level_rules,$(TOP),$(TOP_RUN),$(TOP_ENV),$(VIEW_FILES),))

# targets by level
define level_targets
$(1)-synth: $(2)/synth.v
	@cat $(2)/reports/synth_summary.txt

$(1)-floorplan: $(2)/floorplan.odb
	@cat $(2)/reports/floorplan_summary.txt

$(1)-pdn: $(2)/pdn.odb

$(1)-gpl: $(2)/global_place.odb
	@cat $(2)/reports/scan_chains.txt $(2)/reports/global_place_summary.txt

$(1)-place: $(2)/place.odb
	@cat $(2)/reports/place_summary.txt

$(1)-cts: $(2)/cts.odb

$(1)-route: $(2)/route.odb

$(1)-finish: $(2)/final.odb

$(1)-eco: $(2)/eco.odb

$(1)-check: $(2)/place.odb
	env $(3) openroad -python -no_splash -exit scripts/check_floorplan.py \
		--floorplan $(2)/floorplan.odb --placed $(2)/place.odb

clean-$(1):
	rm -rf $(2)
endef

$(eval $(call level_targets,tile,$(TILE_RUN),$(TILE_ENV)))
$(eval $(call level_targets,top,$(TOP_RUN),$(TOP_ENV)))

tile-views views: $(VIEW_FILES)

# checks
# The global placement checks run as part of its rule below; the floorplan check also serves the placed tile of CI.
tile-check-gpl: $(TILE_RUN)/global_place.odb
	env $(TILE_ENV) openroad -python -no_splash -exit scripts/check_floorplan.py \
		--floorplan $(TILE_RUN)/floorplan.odb --placed $(TILE_RUN)/global_place.odb

# The top at its floorplan, before the chains are stitched. CI builds it on views of the placed tile.
top-check-floorplan: $(TOP_RUN)/floorplan.odb
	env $(TOP_ENV) openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $<

# The check must reject a floorplan with a tile moved off the track period, a buffer turned upright, or the notch
# open on M5.
TOP_FLOORPLAN_FAULT := $(TOP_RUN)/fault
floorplan_fault = ! env $(TOP_ENV) openroad -python -no_splash -exit scripts/check_floorplan.py \
	--floorplan $(TOP_FLOORPLAN_FAULT)/$(1).odb > $(TOP_FLOORPLAN_FAULT)/$(1).log \
	&& grep '^FAIL  $(2)' $(TOP_FLOORPLAN_FAULT)/$(1).log

top-check-floorplan-fault: $(TOP_RUN)/floorplan.odb
	@rm -rf $(TOP_FLOORPLAN_FAULT)
	@mkdir -p $(TOP_FLOORPLAN_FAULT)
	env FLOORPLAN_DB=$< FAULT_DIR=$(TOP_FLOORPLAN_FAULT) $(OPENROAD) tests/cases/top_floorplan_faults.tcl \
		> $(TOP_FLOORPLAN_FAULT)/faults.log
	$(call floorplan_fault,moved,macro places)
	grep '^FAIL  channel widths' $(TOP_FLOORPLAN_FAULT)/moved.log
	$(call floorplan_fault,turned,macro orientations)
	$(call floorplan_fault,notch_open,notch blocked)

xcheck:
	@mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -I$(RTL_DIR) -o $(BUILD)/xcheck/sim -s reset_x_tb tb/reset_x_tb.v $(RTL_DIR)/*.v tb/fakeregfile_128x64.v
	vvp -n $(BUILD)/xcheck/sim | tee $(BUILD)/xcheck/run.log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck/run.log

cases:
	python3 model/gen_cases.py

ci:
	THREADS=$(THREADS) scripts/ci.sh

# sign-off
# Both levels from the RTL to their GDS, the sign-off command on each, the hand-off views and the project's own
# checks. The top's run needs the tile's verdict, but its build does not, so with make -j2 the tile's sign-off
# runs beside the top's build. Each passing run writes its figures to runs/signoff.csv. SIGNOFF_FLAGS=--release
# holds both runs to the release bars and compares their figures with that record instead.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
# A release compares its figures with runs/signoff.csv, so only other runs write them.
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff-tile signoff-top top-built own-checks-built own-checks-signoff

signoff: signoff-top own-checks-built own-checks-signoff

# These read the sign-off reports only, so that under -k they run even when an own check of the layout fails.
own-checks-signoff: signoff-top
	$(MAKE) -k $(OWN_CHECKS_SIGNOFF)

signoff-tile: tile-eco
	signoff run signoff/$(TILE).toml --out $(SIGNOFF_OUT)/$(TILE) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)

top-built: tile-eco
	$(MAKE) top-eco
	$(MAKE) handoff

signoff-top: signoff-tile top-built
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT)/$(TOP) -j $(THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)

# The own checks of the built levels run beside the top's sign-off, on the cores it leaves, and those that read
# the sign-off reports after it, one at a time. -k runs every check and still fails when one fails.
own-checks-built: top-built
	$(MAKE) -j1 -k $(OWN_CHECKS_LAYOUT) THREADS=$(SIGNOFF_CORES)

# feed points of the top's bumps, from its power grid
bumps: $(TOP_RUN)/pdn.odb
	openroad -python -no_splash -exit scripts/bumps.py --odb $< --out signoff/$(TOP).bumps.toml

OWN_CHECKS_LAYOUT := xcheck tile-check top-check handoff-check handoff-check-fault scan-shift-tile scan-shift-top \
	scan-shift-fault vt-share-tile vt-share-top vt-share-fault flat-timing flat-timing-fault clock-skew clock-skew-fault
OWN_CHECKS_SIGNOFF := ir-split ir-split-fault

own-checks: $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_SIGNOFF)

FORCE:

# the project's own checks and the hand-off views
include $(wildcard mk/*.mk)
