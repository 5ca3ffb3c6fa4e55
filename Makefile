NUM_CORES := 8
export NUM_CORES
# The top's stages run on more threads; a level repeats its results exactly only at a fixed count.
TOP_CORES := 12

SHELL := /bin/bash
PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build

# the platform sets its own list, so the flow gets this one on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's make runs its goals in the order given, so it must not join a parallel make's jobs.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=$(or $(2),base) \
	DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(if $(filter dmsr_top,$(1)),$(TOP_CORES),$(NUM_CORES))
results = $(BUILD)/$(1)/results/asap7/$(1)/$(or $(2),base)
stage = tclsh flow/lib/stage.tcl $(1) $(2)

# The post-route repair is the last stage of a level. It runs as the flow variant eco, which starts
# from the routed database of the base variant and ends with the flow's own report and GDS steps, and
# its results are the level's final files. Its detailed route runs in sessions of its own, one a
# round, for at most ECO_ROUTE_ROUNDS rounds (flow/lib/eco_route.sh).
ECO_ROUTE_ROUNDS := 4
eco_route_files = flow/lib/eco_route.tcl flow/lib/eco_route.sh
eco_route = flow/lib/eco_route.sh $(call results,$(1),$(2)) $(ECO_ROUTE_ROUNDS) $(call orfs,$(1),$(2)) run
eco = $(call stage,$(1),eco) $(call results,$(1),eco)/6_final.gds -after final -section finishing \
	flow/$(1)/eco.tcl flow/lib/eco.tcl $(eco_route_files) flow/$(1)/flow.sdc $(2) \
	-- sh -c "rm -rf $(call results,$(1),eco) && \
	$(call orfs,$(1),eco) run RUN_SCRIPT=$(PROJECT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(call results,$(1)) && \
	$(call eco_route,$(1),eco) && \
	$(call orfs,$(1),eco) do-6_report do-gds"
# The final database, netlist and SPEF are written once more with every net named apart from the
# buffer that drives it (flow/lib/names.tcl); the GDS and the SDC are copied. The second argument
# names the flow variant of the level's last stage.
final_files = $(call orfs,$(1),$(2)) run RUN_SCRIPT=$(PROJECT)/flow/lib/names.tcl RUN_LOG_NAME_STEM=6_9_names \
	NAMES_SOURCE=$(call results,$(1),$(2)) NAMES_TARGET=$(BUILD)/$(1) && \
	$(foreach type,gds sdc,cp $(call results,$(1),$(2))/6_final.$(type) $(BUILD)/$(1)/final.$(type) &&) true

TILE_RTL := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TILE := $(call results,dmsr_tile)
TOP := $(call results,dmsr_top)

.PHONY: all
all: top-eco

# tile
.PHONY: tile-synth tile-floorplan tile-globalplace tile-place tile-cts tile-route tile-final tile-eco tile-abstract

tile-synth:
	$(call stage,dmsr_tile,synthesis) $(TILE)/1_synth.odb -section synthesis $(TILE_RTL) \
		-- sh -c "$(call orfs,dmsr_tile) clean_synth && $(call orfs,dmsr_tile) synth"
	cmp -s $(TILE)/1_2_yosys.v $(BUILD)/dmsr_tile/synth.v || cp $(TILE)/1_2_yosys.v $(BUILD)/dmsr_tile/synth.v

tile-floorplan: tile-synth
	$(call stage,dmsr_tile,floorplan) $(TILE)/2_floorplan.odb -after synthesis -section floorplan \
		flow/dmsr_tile/{floorplan,pdn,scan,setup}.tcl flow/dmsr_tile/{flow,tile}.sdc \
		flow/lib/{constraints,tapcell,scan}.tcl \
		-- $(call orfs,dmsr_tile) do-floorplan

tile-globalplace: tile-floorplan
	$(call stage,dmsr_tile,globalplace) $(TILE)/3_3_place_gp.odb -after floorplan -section placement \
		flow/dmsr_tile/place.tcl flow/lib/{checks,scan}.tcl \
		-- $(call orfs,dmsr_tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cmp -s $(TILE)/3_3_place_gp.odb $(BUILD)/dmsr_tile/placed.odb || cp $(TILE)/3_3_place_gp.odb $(BUILD)/dmsr_tile/placed.odb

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

tile-eco: tile-final
	$(call eco,dmsr_tile,flow/dmsr_tile/tile.sdc)
	$(call final_files,dmsr_tile,eco)

# Views of the tile, one corner a session so that each view keeps its own delays. They come from the
# tile's final database; CI, which stops at placement, takes them from the placed tile
# (TILE_VIEW_STAGE=place). The three sessions run side by side, each in a flow variant of its own
# with a copy of the database, because each also writes the LEF (the same in every corner).
TILE_VIEW_STAGE ?= eco
tile_view_variant = $(if $(filter place,$(TILE_VIEW_STAGE)),base,eco)
tile_view_db = $(if $(filter place,$(TILE_VIEW_STAGE)),3_place.odb,6_final.odb)
TILE_VIEW_RESULTS := $(call results,dmsr_tile,$(tile_view_variant))
tile_view_inputs = $(TILE_VIEW_RESULTS)/$(tile_view_db) $(if $(filter place,$(TILE_VIEW_STAGE)),,$(TILE_VIEW_RESULTS)/6_final.spef)
tile_view_folder = $(call results,dmsr_tile,views_$(1))

tile-abstract: tile-$(TILE_VIEW_STAGE)
	$(call stage,dmsr_tile,abstract) $(TILE_VIEW_RESULTS)/dmsr_tile_fast.lib -after $(TILE_VIEW_STAGE) -section finishing \
		flow/lib/abstract.tcl flow/lib/view_derate.tcl flow/lib/view_tables.tcl flow/dmsr_tile/{flow,tile}.sdc \
		-- $(MAKE) --no-print-directory -j3 --output-sync=target TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) tile-views
	mkdir -p $(BUILD)/dmsr_tile/abstract
	cp $(TILE_VIEW_RESULTS)/dmsr_tile.lef $(TILE_VIEW_RESULTS)/dmsr_tile_{slow,typical,fast}.lib $(BUILD)/dmsr_tile/abstract/

.PHONY: tile-views tile-view-slow tile-view-typical tile-view-fast
tile-views: tile-view-slow tile-view-typical tile-view-fast
	cp $(call tile_view_folder,slow)/dmsr_tile.lef \
		$(foreach corner,slow typical fast,$(call tile_view_folder,$(corner))/dmsr_tile_$(corner).lib) $(TILE_VIEW_RESULTS)/

tile-view-slow tile-view-typical tile-view-fast: tile-view-%:
	rm -rf $(call tile_view_folder,$*)
	mkdir -p $(call tile_view_folder,$*)
	cp $(tile_view_inputs) $(call tile_view_folder,$*)/
	$(call orfs,dmsr_tile,views_$*) run RUN_SCRIPT=$(PROJECT)/flow/lib/abstract.tcl ABSTRACT_DB=$(tile_view_db) \
		CORNERS=$* RUN_LOG_NAME_STEM=abstract_$*

# top
.PHONY: top-synth top-floorplan top-globalplace top-place top-cts top-route top-final top-eco-edit top-eco-route top-eco

# The top follows the content of the tile's views, so a tile stage that runs again and leaves them
# as they were does not rebuild the top.
top_synth = $(call stage,dmsr_top,synthesis) $(TOP)/1_synth.odb -section synthesis $(TOP_RTL) \
	$(1)/dmsr_tile.lef $(1)/dmsr_tile_{slow,typical,fast}.lib \
	-- sh -c "$(call orfs,dmsr_top) TILE_VIEWS=$(abspath $(1)) clean_synth && $(call orfs,dmsr_top) TILE_VIEWS=$(abspath $(1)) synth"

top-synth: tile-abstract
	$(call top_synth,build/dmsr_tile/abstract)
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
		flow/dmsr_top/{layers,route_open,route_close}.tcl \
		-- $(call orfs,dmsr_top) do-route

top-final: top-route
	$(call stage,dmsr_top,final) $(TOP)/6_final.gds -after route -section finishing \
		-- $(call orfs,dmsr_top) do-finish do-gds

# The top's ECO takes one round (flow/dmsr_top/eco.tcl) on the flow's routed result.
top_eco_inputs = flow/dmsr_top/top.sdc flow/dmsr_top/layers.tcl
# The top's ECO is two stages, the repair with its incremental global route and then the detailed
# route, so that a session that ends in the route (over an hour a round on this die) keeps the repaired
# database and the rounds that DRT-1231 stopped, and the next one starts at the round that it was in.
top_eco_results = $(call results,dmsr_top,eco)
top-eco-edit: top-final
	$(call stage,dmsr_top,eco_edit) $(top_eco_results)/6_0_eco_grt.odb -after final -section finishing \
		flow/dmsr_top/eco.tcl flow/lib/eco.tcl flow/dmsr_top/flow.sdc $(top_eco_inputs) \
		-- sh -c "rm -rf $(top_eco_results) && \
		$(call orfs,dmsr_top,eco) run RUN_SCRIPT=$(PROJECT)/flow/dmsr_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(TOP)"

top-eco-route: top-eco-edit
	$(call stage,dmsr_top,eco) $(top_eco_results)/6_final.gds -after eco_edit -section finishing \
		$(eco_route_files) flow/dmsr_top/eco_route_resume.sh \
		-- sh -c "flow/dmsr_top/eco_route_resume.sh $(top_eco_results) $(ECO_ROUTE_ROUNDS) $(call orfs,dmsr_top,eco) run && \
		$(call orfs,dmsr_top,eco) do-6_report do-gds"

# A hold round on the ECO's routed result (flow/dmsr_top/eco_hold.tcl), as the flow variant eco_hold,
# whose results are the top's final files. It starts from the result's nets named apart from their
# buffers and a SPEF extracted with those names (flow/lib/names.tcl), which a SPEF reader takes in
# whole.
top_hold_results = $(call results,dmsr_top,eco_hold)
top-eco: top-eco-route
	$(call stage,dmsr_top,eco_hold) $(top_hold_results)/6_final.gds -after eco -section finishing \
		flow/dmsr_top/eco_hold.tcl flow/lib/eco.tcl flow/lib/names.tcl flow/dmsr_top/flow.sdc $(top_eco_inputs) $(eco_route_files) \
		-- sh -c "rm -rf $(top_hold_results) && mkdir -p $(top_hold_results)/named && \
		$(call orfs,dmsr_top,eco_hold) run RUN_SCRIPT=$(PROJECT)/flow/lib/names.tcl RUN_LOG_NAME_STEM=6_0_names \
		NAMES_SOURCE=$(top_eco_results) NAMES_TARGET=$(top_hold_results)/named && \
		mv $(top_hold_results)/named/final.odb $(top_hold_results)/named/6_final.odb && \
		mv $(top_hold_results)/named/final.spef $(top_hold_results)/named/6_final.spef && \
		$(call orfs,dmsr_top,eco_hold) run RUN_SCRIPT=$(PROJECT)/flow/dmsr_top/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SOURCE=$(top_hold_results)/named && \
		$(call eco_route,dmsr_top,eco_hold) && \
		$(call orfs,dmsr_top,eco_hold) do-6_report do-gds"
	$(call final_files,dmsr_top,eco_hold)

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
	scripts/scan_shift/run.sh tile $(BUILD)/dmsr_tile/final.odb $(TILE)/scan_chains.txt

scan-shift-top: top-eco
	scripts/scan_shift/run.sh top $(BUILD)/dmsr_top/final.odb $(TOP)/scan_chains.txt $(BUILD)/dmsr_tile/final.odb $(TILE)/scan_chains.txt

# four-state reload run of the synthesised top with the tiles' RTL (about 40 minutes)
.PHONY: check-xstate-netlist
check-xstate-netlist: top-synth
	scripts/xstate/reload.sh --netlist $(BUILD)/dmsr_top/synth.v

# four-state runs of the routed top with the tiles' RTL in all three scenarios, which make -j3 runs
# side by side (a rail loss or power-down run streams two frames, the reload run one)
.PHONY: check-xstate-final check-xstate-final-reload check-xstate-final-rail-loss check-xstate-final-power-down
check-xstate-final: check-xstate-final-reload check-xstate-final-rail-loss check-xstate-final-power-down

check-xstate-final-reload: top-eco
	scripts/xstate/reload.sh --netlist $(BUILD)/dmsr_top/final.v

check-xstate-final-rail-loss: top-eco
	scripts/xstate/reload.sh --netlist $(BUILD)/dmsr_top/final.v --scenario rail_loss

check-xstate-final-power-down: top-eco
	scripts/xstate/reload.sh --netlist $(BUILD)/dmsr_top/final.v --scenario power_down

# channels and margins of the top, clock insertion and skew of each level, and flat timing of the top
# with all eight tiles
.PHONY: check-channels clock-report flat-timing
check-channels: top-floorplan
	openroad -exit -no_init -no_splash -threads 4 scripts/check_channels.tcl

clock-report: tile-eco top-eco
	status=0; \
	for corner in slow fast; do \
		for level in dmsr_tile dmsr_top; do \
			CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_DB=$(BUILD)/$$level/final.odb \
				openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl || status=1; \
		done; \
	done; \
	exit $$status

flat-timing: tile-eco top-eco
	status=0; \
	for corner in slow fast; do \
		FLAT_CORNER=$$corner FLAT_TILE_DB=$(BUILD)/dmsr_tile/final.odb FLAT_TOP_DB=$(BUILD)/dmsr_top/final.odb \
			sta -no_init -no_splash -exit -threads 4 scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# the top timed with the tile's views, as sign-off times it, against the flat top on the worst
# endpoints: setup at slow and hold at fast, each model in a session of its own
.PHONY: abstract-check
abstract-check: tile-eco tile-abstract top-eco
	status=0; \
	for corner in slow fast; do \
		ABSTRACT_CORNER=$$corner ABSTRACT_THREADS=4 FLAT_TILE_DB=$(BUILD)/dmsr_tile/final.odb FLAT_TOP_DB=$(BUILD)/dmsr_top/final.odb \
			sta -no_init -no_splash -exit -threads 1 scripts/abstract_check.tcl || status=1; \
	done; \
	exit $$status

# tile_pwr_ok free into the clamps and the rail-fall register of the routed top, both corners
.PHONY: pwr-ok-timing
pwr-ok-timing: top-eco
	status=0; \
	for corner in slow fast; do \
		PWR_OK_CORNER=$$corner openroad -exit -no_init -no_splash -threads 2 scripts/pwr_ok_timing.tcl || status=1; \
	done; \
	exit $$status

# a clock-launched fall of rail_fall finds every clamp enable of the power controller closed
.PHONY: proof-rail-fall
proof-rail-fall:
	tests/formal/run.sh

# the project's own checks on the routed levels
.PHONY: own-checks
# Each check is a goal of its own, so that make -k goes on past a miss.
.PHONY: check-vt-tile check-vt-top check-clamps
own-checks: check-vt-tile check-vt-top check-clamps check-floorplan check-channels clock-report flat-timing \
	abstract-check pwr-ok-timing scan-shift-tile scan-shift-top check-xstate-netlist check-ir

check-vt-tile: tile-eco
	python3 scripts/check_vt.py $(BUILD)/dmsr_tile/final.v

check-vt-top: top-eco
	python3 scripts/check_vt.py $(BUILD)/dmsr_top/final.v

check-clamps: top-eco
	python3 scripts/check_clamps.py $(BUILD)/dmsr_top/final.v

# every level from a clean checkout to GDS, the sign-off command on each and the own checks; outside
# CI, since it takes hours. The tile's sign-off and the own checks that read only the tile, the
# synthesised top or the floorplanned top run one at a time beside the top's later stages, on
# SIDE_CORES threads (the top's stages take TOP_CORES), since they wait for nothing else; their make
# runs with -j1 of its own, so that it takes no job from the top's stages. The top's
# sign-off follows them, because its check of levels reads the tile's verdict, and runs beside the
# rest of the own checks, one at a time (make -j2), so that the machine carries SIGNOFF_CORES and at
# most 4 threads more. Each part writes its exit status under build/signoff_status, and the goal fails
# if any part failed or did not run. SIGNOFF_RECORD=1 has each level's verdict written into
# runs/signoff.csv.
SIGNOFF_RECORD ?=
SIDE_CORES := 3
SIGNOFF_STATUS = $(BUILD)/signoff_status
signoff_parts = side top
.PHONY: signoff signoff-side signoff-top signoff-tile signoff-top-level signoff-levels side-checks top-checks
# The built levels are taken as they are (make -o): each level's goal writes its final files again,
# which the sign-off runs read at the same time.
built_levels = -o tile-eco -o tile-abstract -o top-synth -o top-floorplan -o top-eco
signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-side signoff-top; \
	status=0; \
	for part in $(signoff_parts) dmsr_tile dmsr_top; do \
		result=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null); \
		echo "signoff: $$part $${result:-did not run}"; \
		[ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-side: tile-eco tile-abstract top-floorplan
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j1 -k $(built_levels) SIGNOFF_CORES=$(SIDE_CORES) signoff-tile side-checks; \
	echo $$? > $(SIGNOFF_STATUS)/side

signoff-top: top-eco handoff signoff-side
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j2 --output-sync=target $(built_levels) signoff-top-level top-checks; \
	echo $$? > $(SIGNOFF_STATUS)/top

signoff-tile signoff-top-level: level = $(if $(filter signoff-tile,$@),dmsr_tile,dmsr_top)
signoff-tile signoff-top-level:
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/$(level); \
	exit $$status

# both levels one after the other, on levels that are built
signoff-levels:
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top-level || status=1; \
	exit $$status

# the own checks that read only the tile, the synthesised top or the floorplanned top, and the rest
side-checks: check-vt-tile check-floorplan scan-shift-tile check-xstate-netlist check-channels
top-checks: check-vt-top check-clamps clock-report flat-timing abstract-check pwr-ok-timing scan-shift-top check-ir

# CI passes the tile's aspect, whose miss stands in signoff/pending; make check-floorplan fails on it
ci-flow: tile-globalplace
	FLOORPLAN_LISTED=aspect openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan:
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# tests, as CI runs them
SIGNOFF_CORES := 8
TILE_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
EARLY_TILE_CORES ?= $(NUM_CORES)
TEST_JOBS := 8
BENCH_FAULTS_CORES := 2
CI := $(BUILD)/ci

.PHONY: test test-model test-checks test-function test-function-tile test-function-top test-flow test-early \
	test-early-tile test-early-top test-top-synth test-tile-views tile-abstract-floorplan test-layers test-bench-faults

# Each part starts as soon as its inputs are there. The thread counts keep the parts that can run
# together within CI's 15 cores: 4 for the flow's stages and the top's early check, 2 for the tile's
# early check beside the placement, 7 for the top's function checks, 2 for the tile's, and 1 each
# for the top's synthesis, the own checks and the top bench's fault runs.
test: NUM_CORES = 4
test: TOP_CORES = 4
test: SIGNOFF_CORES = 7
test: TILE_SIGNOFF_CORES = 2
test: EARLY_TILE_CORES = 2
test: BENCH_FAULTS_CORES = 1
test:
	$(MAKE) --no-print-directory -k -j$(TEST_JOBS) --output-sync=target \
		NUM_CORES=$(NUM_CORES) TOP_CORES=$(TOP_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) TILE_SIGNOFF_CORES=$(TILE_SIGNOFF_CORES) \
		EARLY_TILE_CORES=$(EARLY_TILE_CORES) BENCH_FAULTS_CORES=$(BENCH_FAULTS_CORES) FLAT_THREADS=1 SCAN_SHIFT_THREADS=1 \
		test-flow test-early test-function test-checks test-model test-layers test-bench-faults

test-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	tests/run_sram_model.sh
	tests/run_lane_forward.sh

# the top's routing ranges (flow/dmsr_top/layers.tcl) on the floorplanned tile, with two bad inputs
test-layers: tile-floorplan
	scripts/layers_selftest.sh $(TILE)/2_floorplan.odb

test-checks: proof-rail-fall
	scripts/check_selftest.sh
	scripts/xstate/run.sh

# the top bench on each one-line fault of tests/cases/checks/bench/faults.txt
test-bench-faults:
	scripts/bench_faults.sh -j $(BENCH_FAULTS_CORES)

test-function: test-function-tile test-function-top

test-function-tile:
	signoff run signoff/dmsr_tile.toml --only lock,design,bench,coverage,mutants -j $(TILE_SIGNOFF_CORES) --out $(CI)/dmsr_tile

test-function-top:
	signoff run signoff/dmsr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/dmsr_top

test-flow: ci-flow

test-early: test-early-tile test-early-top

test-early-tile: tile-globalplace
	signoff run signoff/dmsr_tile.toml --early $(BUILD)/dmsr_tile/placed.odb -j $(EARLY_TILE_CORES) --out $(CI)/dmsr_tile.early

# The top's synthesis takes only the tile's ports from its views, so in CI it reads views of the
# floorplanned tile and runs beside the tile's placement. Its netlist is the same as from the placed
# tile's views, which the top's early check reads.
TILE_PORT_VIEWS := $(call results,dmsr_tile,floorplan_views)

tile-abstract-floorplan: tile-floorplan
	$(call stage,dmsr_tile,abstract_floorplan) $(TILE_PORT_VIEWS)/dmsr_tile_fast.lib -after floorplan -section finishing \
		flow/lib/abstract.tcl flow/lib/view_derate.tcl flow/lib/view_tables.tcl flow/dmsr_tile/{flow,tile}.sdc \
		-- sh -c "rm -rf $(TILE_PORT_VIEWS) && mkdir -p $(TILE_PORT_VIEWS) && cp $(TILE)/2_floorplan.odb $(TILE_PORT_VIEWS)/ && \
		$(foreach corner,slow typical fast,$(call orfs,dmsr_tile,floorplan_views) run \
		RUN_SCRIPT=$(PROJECT)/flow/lib/abstract.tcl ABSTRACT_DB=2_floorplan.odb CORNERS=$(corner) \
		RUN_LOG_NAME_STEM=abstract_$(corner) && ) true"

test-top-synth: tile-abstract-floorplan
	$(call top_synth,$(TILE_PORT_VIEWS))
	cp $(TOP)/1_2_yosys.v $(BUILD)/dmsr_top/synth.v

# The make below passes through the tile's stages again, which leave their copies in build/ alone
# when they match, because the floorplan check and the tile's early check may be reading them.
test-tile-views: tile-place
	$(MAKE) --no-print-directory TILE_VIEW_STAGE=place tile-abstract

test-early-top: test-top-synth test-tile-views
	signoff run signoff/dmsr_top.toml --early $(BUILD)/dmsr_top/synth.v -j $(NUM_CORES) --out $(CI)/dmsr_top.early

# hand-off views of both levels with the SDC of every mode, the UPF and a manifest (RUN=NNN names the run)
.PHONY: handoff
handoff: tile-eco tile-abstract top-eco
	scripts/handoff.sh $(BUILD) '$(RUN)'

# layout pictures in runs/
.PHONY: pictures

pictures: tile-eco top-eco
	ODB=$(BUILD)/dmsr_tile/final.odb PNG=runs/tile_routed.png RESOLUTION=0.28 QT_QPA_PLATFORM=offscreen openroad -no_init scripts/layout_png.tcl
	ODB=$(BUILD)/dmsr_top/final.odb PNG=runs/top_routed.png RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen openroad -no_init scripts/layout_png.tcl

# drop maps of the top's rails in runs/, from the node voltages that make check-ir writes, which it
# writes before it judges the limits (RUN=NNN names the run)
.PHONY: ir-maps
ir-maps:
	ODB=$(BUILD)/dmsr_top/final.odb RUN='$(RUN)' openroad -exit -no_init -no_splash -threads 1 scripts/ir_map.tcl
