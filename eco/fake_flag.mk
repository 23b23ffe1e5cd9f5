BUILD ?= build

# release 1.1: the fake flag of the track word, as an ECO on release 1.0's routed top
# The frozen sources stay as they are. The ECO's patches are applied to a copy, which its synthesis, testbench and
# sign-off read.
ECO := fake_flag
ECO_SOURCES := $(BUILD)/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))

.PHONY: eco-sources

$(ECO_SOURCES)/stamps/sources: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES),)

$(ECO_SOURCES)/sources.done: $(ECO_SOURCES)/stamps/sources
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES)/sources.done

# four-state reset simulation of the patched RTL
# It patches a copy of its own, so that a fault planted in the frozen RTL never reaches the ECO's sources.
XCHECK_ECO := $(BUILD)/xcheck_$(ECO)

.PHONY: xcheck-fake-flag

xcheck-fake-flag:
	@rm -rf $(XCHECK_ECO)
	@mkdir -p $(XCHECK_ECO)
	cp -r rtl tb $(XCHECK_ECO)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(XCHECK_ECO) < $$patch || exit 1; done
	iverilog -g2012 -I$(XCHECK_ECO)/rtl -o $(XCHECK_ECO)/sim -s reset_x_tb $(XCHECK_ECO)/tb/reset_x_tb.v \
		$(XCHECK_ECO)/rtl/*.v $(XCHECK_ECO)/tb/fakeregfile_128x64.v
	vvp -n $(XCHECK_ECO)/sim | tee $(XCHECK_ECO)/run.log
	@grep -q "^XCHECK PASS" $(XCHECK_ECO)/run.log

# synthesis of the patched RTL
# Release 1.0's synthesis script reads the copy. The netlist is what equiv compares the ECO with, and its JSON
# form gives the cone search its cells' pin directions.
ECO_RUN := $(BUILD)/murex_djt_$(ECO)
ECO_ENV = LEVEL=$(TOP) RUN_DIR=$(abspath $(ECO_RUN)) RTL_DIR=$(ECO_SOURCES)/rtl DEFINES="" \
	VIEWS_DIR=$(abspath $(VIEWS)) TILE_GDS=$(abspath $(TILE_RUN)/eco.gds)

$(ECO_RUN)/stamps/synth: $(ECO_SOURCES)/sources.done FORCE
	$(call stamp,$(sort $(wildcard $(ECO_SOURCES)/rtl/*)) flow/synth.tcl flow/abc.script flow/eco_json.tcl \
		$($(TOP)_SETTINGS),)

$(ECO_RUN)/synth.v: $(ECO_RUN)/stamps/synth | $(KIT_COPIES)
	$(call run_stage,$(ECO_RUN),synth,env $(ECO_ENV) $(YOSYS) -c flow/synth.tcl)
	$(call run_stage,$(ECO_RUN),netlist_json,env $(ECO_ENV) ECO_NETLIST=$(abspath $@) \
		ECO_JSON=$(abspath $(ECO_RUN))/synth.json $(YOSYS) -q -c flow/eco_json.tcl)

# the ECO on release 1.0's routed top
$(ECO_RUN)/stamps/eco: $(ECO_RUN)/synth.v $(TOP_RUN)/eco.odb FORCE
	$(call stamp,$(ECO_RUN)/synth.json $(TOP_RUN)/eco.odb $(TOP_RUN)/reports/scan_chains.txt \
		flow/functional_eco.tcl flow/eco_cones.py flow/scan.tcl flow/extract.tcl flow/fill_stream.tcl \
		flow/$(TOP)/finish.tcl $($(TOP)_FLOW),)

$(ECO_RUN)/eco.odb: $(ECO_RUN)/stamps/eco | $(KIT_COPIES)
	$(call run_stage,$(ECO_RUN),eco,env $(ECO_ENV) ECO_START_DB=$(abspath $(TOP_RUN)/eco.odb) \
		ECO_START_CHAINS=$(abspath $(TOP_RUN)/reports/scan_chains.txt) ECO_JSON=$(abspath $(ECO_RUN))/synth.json \
		ECO_PREFIX=eco_$(ECO) $(OPENROAD) flow/functional_eco.tcl)

.PHONY: eco-synth eco-route
eco-synth: $(ECO_RUN)/synth.v
	@cat $(ECO_RUN)/reports/synth_summary.txt

eco-route: $(ECO_RUN)/eco.odb
	@cat $(ECO_RUN)/reports/eco_summary.txt $(ECO_RUN)/reports/eco_size.txt

# hand-off views of release 1.1
# The release's hand-off rules run again with the ECO's database for the top, into a folder of their own, so
# that release 1.1 has a complete set for both levels. The tile's views there equal release 1.0's.
ECO_HANDOFF := $(BUILD)/handoff_$(ECO)
ECO_HANDOFF_VARS := HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP_DB=$(ECO_RUN)/eco.odb

.PHONY: eco-handoff eco-handoff-check

eco-handoff: $(ECO_RUN)/eco.odb
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-check: eco-handoff
	$(MAKE) handoff-check $(ECO_HANDOFF_VARS)

# own checks of the ECO's top
# The release's checks run again on the ECO's database and views, each into a folder of its own.
ECO_FLAT := FLAT_DIR=$(BUILD)/flat_$(ECO) TOP_NETLIST=$(ECO_HANDOFF)/$(TOP)/$(TOP).v TOP_DB=$(ECO_RUN)/eco.odb \
	TOP_SPEF='$(ECO_HANDOFF)/$(TOP)/$(TOP)_$$(CORNER).spef'
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_$(ECO)
OWN_CHECKS_ECO_LAYOUT := xcheck-fake-flag eco-handoff-check scan-shift-fake-flag vt-share-fake-flag \
	flat-timing-fake-flag clock-skew-fake-flag

.PHONY: flat-timing-fake-flag clock-skew-fake-flag scan-shift-fake-flag vt-share-fake-flag \
	ir-split-fake-flag signoff-fake-flag own-checks-fake-flag own-checks-fake-flag-signoff

flat-timing-fake-flag: eco-handoff
	$(MAKE) flat-timing $(ECO_FLAT)

clock-skew-fake-flag: eco-handoff
	$(MAKE) clock-skew $(ECO_FLAT)

scan-shift-fake-flag:
	python3 scripts/scan_shift.py --build $(BUILD) --threads $(firstword $(filter 1 2 3 4,$(THREADS)) 4) \
		--kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --level top --top $(ECO_RUN)/eco.v \
		--top-chains $(ECO_RUN)/reports/scan_chains.txt --work $(BUILD)/scan_shift/top_$(ECO)

vt-share-fake-flag:
	openroad -python -no_splash -exit scripts/vt_share.py --odb $(ECO_RUN)/eco.odb

ir-split-fake-flag:
	python3 scripts/ir_split.py --tile $(BUILD)/signoff/djt_tile/report.json --top $(ECO_SIGNOFF_OUT)/report.json

# sign-off of release 1.1
# The release's top is built by a make of its own under top-built, so the ECO is too, after it. The ECO's
# sign-off needs the tile's verdict and its own database, not the release top's verdict, so with make -j2 it
# runs beside that.
.PHONY: eco-built

eco-built: top-built
	$(MAKE) eco-route
	$(MAKE) eco-handoff

signoff-fake-flag: signoff-tile eco-built
	signoff run signoff/$(TOP)_$(ECO).toml --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS)

own-checks-fake-flag: eco-built
	$(MAKE) -j1 -k $(OWN_CHECKS_ECO_LAYOUT) THREADS=$(SIGNOFF_CORES)

own-checks-fake-flag-signoff: signoff-fake-flag
	$(MAKE) -k ir-split-fake-flag

signoff: signoff-fake-flag own-checks-fake-flag own-checks-fake-flag-signoff

# the ECO's cells over the start's, cropped to where they lie
.PHONY: eco-picture

eco-picture:
	openroad -python -no_splash -exit scripts/eco_picture.py --odb $(ECO_RUN)/eco.odb \
		--out $(IMAGES)/murex_djt_$(ECO)_eco.png --cells 'eco_$(ECO)*' 'u_writer.pin_fake*' 'trk_data*_buffer'
