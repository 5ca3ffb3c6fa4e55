NUM_CORES := 8
export NUM_CORES

SHELL := /bin/bash
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

# the platform sets its own list, so the flow gets this one on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
	DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stage = tclsh flow/lib/stage.tcl $(1) $(2)

TILE_RTL := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TILE := $(call results,dmsr_tile)
TOP := $(call results,dmsr_top)

.PHONY: all
all: tile-eco top-final

# tile
.PHONY: tile-synth tile-floorplan tile-globalplace tile-place tile-cts tile-route tile-final tile-eco tile-abstract

tile-synth:
	$(call stage,dmsr_tile,synthesis) $(TILE)/1_synth.odb -section synthesis $(TILE_RTL) \
		-- sh -c "$(call orfs,dmsr_tile) clean_synth && $(call orfs,dmsr_tile) synth"
	cp $(TILE)/1_2_yosys.v $(BUILD)/dmsr_tile/synth.v

tile-floorplan: tile-synth
	$(call stage,dmsr_tile,floorplan) $(TILE)/2_floorplan.odb -after synthesis -section floorplan \
		flow/dmsr_tile/{floorplan,pdn,scan,setup}.tcl flow/dmsr_tile/{flow,tile}.sdc \
		flow/lib/{constraints,tapcell,scan}.tcl \
		-- $(call orfs,dmsr_tile) do-floorplan

tile-globalplace: tile-floorplan
	$(call stage,dmsr_tile,globalplace) $(TILE)/3_3_place_gp.odb -after floorplan -section placement \
		flow/dmsr_tile/place.tcl flow/lib/{checks,scan}.tcl \
		-- $(call orfs,dmsr_tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TILE)/3_3_place_gp.odb $(BUILD)/dmsr_tile/placed.odb

tile-place: tile-globalplace
	$(call stage,dmsr_tile,place) $(TILE)/3_place.odb -after globalplace -section placement \
		flow/dmsr_tile/{detail_place,fanout}.tcl flow/lib/{checks,fanout}.tcl \
		-- $(call orfs,dmsr_tile) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tile-cts: tile-place
	$(call stage,dmsr_tile,cts) $(TILE)/4_cts.odb -after place -section "clock tree" \
		flow/dmsr_tile/clock.tcl flow/dmsr_tile/{flow,tile}.sdc flow/lib/vt.tcl \
		-- $(call orfs,dmsr_tile) do-cts

tile-route: tile-cts
	$(call stage,dmsr_tile,route) $(TILE)/5_route.odb -after cts -section routing \
		-- $(call orfs,dmsr_tile) do-route

tile-final: tile-route
	$(call stage,dmsr_tile,final) $(TILE)/6_final.gds -after route -section finishing \
		-- $(call orfs,dmsr_tile) do-finish do-gds
	cp $(TILE)/6_final.odb $(BUILD)/dmsr_tile/final.odb
	cp $(TILE)/6_final.gds $(BUILD)/dmsr_tile/final.gds
	cp $(TILE)/6_final.v $(BUILD)/dmsr_tile/final.v

tile-eco: tile-final
	$(call stage,dmsr_tile,eco) $(BUILD)/dmsr_tile/eco.odb -after final flow/dmsr_tile/eco.tcl \
		-- openroad -exit -no_init -no_splash flow/dmsr_tile/eco.tcl

# Views of the tile, one corner a session so that each view keeps its own delays. They come from the
# routed tile; CI, which stops at placement, takes them from the placed tile (TILE_VIEW_STAGE=place).
TILE_VIEW_STAGE ?= final
tile_view_db = $(if $(filter place,$(TILE_VIEW_STAGE)),3_place.odb,6_final.odb)

tile-abstract: tile-$(TILE_VIEW_STAGE)
	$(call stage,dmsr_tile,abstract) $(TILE)/dmsr_tile_fast.lib -after $(TILE_VIEW_STAGE) -section finishing \
		flow/lib/abstract.tcl flow/dmsr_tile/{flow,tile}.sdc \
		-- sh -c "$(foreach corner,slow typical fast,$(call orfs,dmsr_tile) run RUN_SCRIPT=$(PROJECT)/flow/lib/abstract.tcl \
		ABSTRACT_DB=$(tile_view_db) CORNERS=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) && ) true"
	mkdir -p $(BUILD)/dmsr_tile/abstract
	cp $(TILE)/dmsr_tile.lef $(TILE)/dmsr_tile_{slow,typical,fast}.lib $(BUILD)/dmsr_tile/abstract/

# top
.PHONY: top-synth top-floorplan top-globalplace top-place top-cts top-route top-final

top-synth: tile-abstract
	$(call stage,dmsr_top,synthesis) $(TOP)/1_synth.odb -after dmsr_tile/abstract -section synthesis $(TOP_RTL) \
		-- sh -c "$(call orfs,dmsr_top) clean_synth && $(call orfs,dmsr_top) synth"
	cp $(TOP)/1_2_yosys.v $(BUILD)/dmsr_top/synth.v

top-floorplan: top-synth
	$(call stage,dmsr_top,floorplan) $(TOP)/2_floorplan.odb -after synthesis -section floorplan \
		flow/dmsr_top/{floorplan,pdn,scan,setup}.tcl flow/dmsr_top/{flow,top}.sdc \
		flow/lib/{constraints,tapcell,scan}.tcl \
		-- $(call orfs,dmsr_top) do-floorplan

top-globalplace: top-floorplan
	$(call stage,dmsr_top,globalplace) $(TOP)/3_3_place_gp.odb -after floorplan -section placement \
		flow/dmsr_top/place.tcl flow/lib/{checks,scan}.tcl \
		-- $(call orfs,dmsr_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-place: top-globalplace
	$(call stage,dmsr_top,place) $(TOP)/3_place.odb -after globalplace -section placement \
		flow/dmsr_top/detail_place.tcl flow/lib/checks.tcl \
		-- $(call orfs,dmsr_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP)/3_place.odb $(BUILD)/dmsr_top/placed.odb

top-cts: top-place
	$(call stage,dmsr_top,cts) $(TOP)/4_cts.odb -after place -section "clock tree" \
		flow/dmsr_top/clock.tcl flow/dmsr_top/{flow,top}.sdc flow/lib/vt.tcl \
		-- $(call orfs,dmsr_top) do-cts

top-route: top-cts
	$(call stage,dmsr_top,route) $(TOP)/5_route.odb -after cts -section routing \
		-- $(call orfs,dmsr_top) do-route

top-final: top-route
	$(call stage,dmsr_top,final) $(TOP)/6_final.gds -after route -section finishing \
		-- $(call orfs,dmsr_top) do-finish do-gds
	cp $(TOP)/6_final.odb $(BUILD)/dmsr_top/final.odb
	cp $(TOP)/6_final.gds $(BUILD)/dmsr_top/final.gds
	cp $(TOP)/6_final.v $(BUILD)/dmsr_top/final.v

# sign-off's feed points: bumps at the top, the top's M7 vias on the tile pins (committed, so remade by hand)
.PHONY: power-sources
power-sources: top-floorplan
	openroad -exit -no_init -no_splash -threads 1 scripts/power_sources.tcl

# checks
.PHONY: ci-flow check-floorplan check-ir

check-ir:
	LEVEL=dmsr_tile openroad -exit -no_init -no_splash -threads 3 scripts/ir_scaled.tcl
	LEVEL=dmsr_top openroad -exit -no_init -no_splash -threads 3 scripts/ir_scaled.tcl

# scan shift through every chain of the routed levels
.PHONY: scan-shift-tile scan-shift-top
scan-shift-tile: tile-eco
	scripts/scan_shift/run.sh tile $(BUILD)/dmsr_tile/eco.odb $(TILE)/scan_chains.txt

scan-shift-top: top-final
	scripts/scan_shift/run.sh top $(TOP)/6_final.odb $(TOP)/scan_chains.txt $(BUILD)/dmsr_tile/eco.odb $(TILE)/scan_chains.txt

# four-state reload run of the synthesised top with the tiles' RTL (about 40 minutes)
.PHONY: check-xstate-netlist
check-xstate-netlist: top-synth
	scripts/xstate/reload.sh --netlist $(BUILD)/dmsr_top/synth.v

# channels and margins of the top, clock insertion and skew of each level, and flat timing of the top
# with all eight tiles
.PHONY: check-channels clock-report flat-timing
check-channels: top-floorplan
	openroad -exit -no_init -no_splash -threads 4 scripts/check_channels.tcl

clock-report: tile-eco top-final
	for corner in slow fast; do \
		CLOCK_LEVEL=dmsr_tile CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD)/dmsr_tile/eco.odb \
			openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl || exit 1; \
		CLOCK_LEVEL=dmsr_top CLOCK_CORNER=$$corner CLOCK_DB=$(TOP)/6_final.odb \
			openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl || exit 1; \
	done

flat-timing: tile-eco top-final
	for corner in slow fast; do FLAT_CORNER=$$corner FLAT_TILE_DB=$(BUILD)/dmsr_tile/eco.odb FLAT_TOP_DB=$(TOP)/6_final.odb \
		sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl || exit 1; done

# the project's own checks on the routed levels
.PHONY: own-checks
own-checks: tile-eco top-final
	python3 scripts/check_vt.py $(BUILD)/dmsr_tile/final.v
	python3 scripts/check_vt.py $(BUILD)/dmsr_top/final.v
	python3 scripts/check_clamps.py $(BUILD)/dmsr_top/final.v
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory -k check-channels clock-report flat-timing scan-shift-tile scan-shift-top \
		check-xstate-netlist check-ir

# every level from a clean checkout to GDS, the sign-off command on each, then the own checks;
# outside CI, since it takes hours
.PHONY: signoff
signoff: tile-eco top-final handoff
	status=0; \
	signoff run signoff/dmsr_tile.toml -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/dmsr_top.toml -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

ci-flow: tile-globalplace
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan:
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# tests, as CI runs them
SIGNOFF_CORES := 8
CI := $(BUILD)/ci

.PHONY: test test-model test-checks test-function test-flow test-early

test: test-model test-checks test-function test-flow test-early

test-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	tests/run_sram_model.sh

test-checks:
	scripts/check_selftest.sh
	scripts/xstate/run.sh

test-function:
	signoff run signoff/dmsr_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/dmsr_tile
	signoff run signoff/dmsr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/dmsr_top

test-flow: ci-flow

test-early: tile-globalplace
	$(MAKE) --no-print-directory TILE_VIEW_STAGE=place top-synth
	signoff run signoff/dmsr_tile.toml --early $(BUILD)/dmsr_tile/placed.odb --out $(CI)/dmsr_tile.early
	signoff run signoff/dmsr_top.toml --early $(BUILD)/dmsr_top/synth.v --out $(CI)/dmsr_top.early

# hand-off views of both levels: GDS, netlist, SPEF and SDC of each, and the tile's LEF and Liberty
.PHONY: handoff
handoff: tile-eco tile-abstract top-final
	mkdir -p $(BUILD)/handoff/dmsr_tile $(BUILD)/handoff/dmsr_top
	cp $(TILE)/6_final.gds $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE)/6_final.sdc $(BUILD)/handoff/dmsr_tile/
	cp $(BUILD)/dmsr_tile/abstract/* $(BUILD)/handoff/dmsr_tile/
	cp $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc $(BUILD)/handoff/dmsr_top/

# layout pictures in runs/
.PHONY: pictures

pictures: tile-final top-final
	ODB=$(TILE)/6_final.odb PNG=runs/tile_routed.png RESOLUTION=0.28 QT_QPA_PLATFORM=offscreen openroad -no_init scripts/layout_png.tcl
	ODB=$(TOP)/6_final.odb PNG=runs/top_routed.png RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen openroad -no_init scripts/layout_png.tcl
