# Maule-TRG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := maule_trg
export BLOCK := $(DESIGN)
BUILD := build/$(DESIGN)
SETUP := flow/$(DESIGN)
LOGS := $(BUILD)/logs
HASH := $(BUILD)/hash
DESIGN_JSON ?= design.json
export DESIGN_JSON

# Yosys's ABC can hang with a long TMPDIR.
export TMPDIR := /tmp

YOSYS := yosys -c
OPENROAD := openroad -no_init -exit
SIGNOFF := signoff
PYTHON_EXE ?= python3
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM).lib
OPENROAD_SCRIPTS := $(SETUP)/setup.tcl flow/open.tcl $(VIEWS)
CONSTRAINTS := constraints/func.sdc

stage = mkdir -p $(LOGS) && $(OPENROAD) $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: all synth floorplan grid gplace place cts global route final gds eco ci-place check-place early power-sources clean FORCE

all: final

# SRAM views
$(HASH)/views: flow/sram_views.tcl $(SETUP)/setup.tcl FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(VIEWS) &: $(HASH)/views
	tclsh flow/sram_views.tcl

# synthesis
synth: $(BUILD)/1_synth.v

$(HASH)/synth: $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/abc_delay.script $(SETUP)/setup.tcl $(VIEWS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/1_synth.v $(BUILD)/reports/synth_area.txt &: $(HASH)/synth
	@mkdir -p $(LOGS)
	for stage in coarse fine; do SYNTH_STAGE=$$stage $(YOSYS) flow/synth.tcl || exit 1; done 2>&1 | tee $(LOGS)/1_synth.log

# floorplan and power grid
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/3_grid.odb

$(HASH)/floorplan: $(BUILD)/1_synth.v $(BUILD)/reports/synth_area.txt $(SETUP)/floorplan.tcl $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/2_floorplan.odb: $(HASH)/floorplan
	$(call stage,$(SETUP)/floorplan.tcl,2_floorplan)

$(HASH)/grid: $(BUILD)/2_floorplan.odb $(SETUP)/grid.tcl $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/3_grid.odb: $(HASH)/grid
	$(call stage,$(SETUP)/grid.tcl,3_grid)

# placement
gplace: $(BUILD)/4_gplace.odb
place: $(BUILD)/4_place.odb

$(HASH)/gplace: $(BUILD)/3_grid.odb flow/global_place.tcl $(wildcard $(SETUP)/gplace_setup.tcl) flow/scan.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/4_gplace.odb: $(HASH)/gplace
	$(call stage,flow/global_place.tcl,4_gplace)

$(HASH)/place: $(BUILD)/4_gplace.odb flow/place.tcl $(SETUP)/place_setup.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/4_place.odb: $(HASH)/place
	$(call stage,flow/place.tcl,4_place)

# clock tree
cts: $(BUILD)/5_hold.odb

$(HASH)/cts: $(BUILD)/4_place.odb $(SETUP)/clock.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/5_cts.odb: $(HASH)/cts
	$(call stage,$(SETUP)/clock.tcl,5_cts)

$(HASH)/hold: $(BUILD)/5_cts.odb flow/shift_hold.tcl constraints/shift.sdc $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/5_hold.odb: $(HASH)/hold
	$(call stage,flow/shift_hold.tcl,5_hold)

# routing
global: $(BUILD)/6_global.odb
route: $(BUILD)/6_route.odb

$(HASH)/global: $(BUILD)/5_hold.odb flow/global_route.tcl flow/global_route_setup.tcl $(CONSTRAINTS) $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/6_global.odb: $(HASH)/global
	$(call stage,flow/global_route.tcl,6_global)

$(HASH)/detour_guides: $(BUILD)/6_global.odb flow/detour_guides.tcl flow/detour_guides_apply.tcl flow/detour_guides_alone.tcl flow/global_route_setup.tcl \
		$(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/detour_guides.txt: $(HASH)/detour_guides
	$(call stage,flow/detour_guides.tcl,6_detour_guides)

$(HASH)/route: $(BUILD)/6_global.odb $(BUILD)/detour_guides.txt flow/route.tcl flow/detour_guides_apply.tcl $(CONSTRAINTS) \
		$(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/6_route.odb: $(HASH)/route
	$(call stage,flow/route.tcl,6_route)

# ECO on the routed database: parasitics extracted at each corner, the shift-mode hold analysis in a session
# of its own, local repairs with an incremental global route, then detailed routing of the changed nets and
# antenna rounds. Touched nets whose incremental global routes take detours are routed alone in a scratch
# session (flow/eco_detours.tcl) and take the shorter guides. Each later pass starts from the route of the
# pass before it, with parasitics extracted again, and repairs what the antenna rounds and the new wires put
# over a limit.
ECO_SETUP := $(SETUP)/eco_setup.tcl
# The detailed route after the edits and the antenna rounds on it are stages of their own, so that a build
# stopped in the antenna rounds starts again from the saved route (the whole block's route takes hours).
ECO_ROUTE_SCRIPTS := flow/eco_route_common.tcl $(ECO_SETUP) $(CONSTRAINTS) $(OPENROAD_SCRIPTS)

# $(call eco_pass,PASS,SUFFIX,SOURCE,EXTRA): EXTRA lists the files that only that pass reads.
define eco_pass
$$(HASH)/extract$(2): $$(BUILD)/$(3) flow/extract.tcl $$(ECO_SETUP) $$(OPENROAD_SCRIPTS) $(4) FORCE
	@flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$$(BUILD)/eco$(2)/slow.spef $$(BUILD)/eco$(2)/typical.spef $$(BUILD)/eco$(2)/fast.spef &: $$(HASH)/extract$(2)
	for corner in slow typical fast; do \
	    export ECO_PASS=$(1) EXTRACT_CORNER=$$$$corner && $$(call stage,flow/extract.tcl,6_extract$(2)_$$$$corner) || exit 1; \
	done

$$(HASH)/eco$(2)_analysis: $$(BUILD)/eco$(2)/slow.spef $$(BUILD)/eco$(2)/typical.spef $$(BUILD)/eco$(2)/fast.spef \
		flow/eco_analysis.tcl $$(ECO_SETUP) constraints/shift.sdc $$(CONSTRAINTS) $$(OPENROAD_SCRIPTS) $(4) FORCE
	@flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$$(BUILD)/eco$(2)/shift.tcl: $$(HASH)/eco$(2)_analysis
	export ECO_PASS=$(1) && $$(call stage,flow/eco_analysis.tcl,6_eco$(2)_shift)

$$(HASH)/eco$(2): $$(BUILD)/$(3) $$(BUILD)/eco$(2)/slow.spef $$(BUILD)/eco$(2)/typical.spef $$(BUILD)/eco$(2)/fast.spef \
		$$(BUILD)/eco$(2)/shift.tcl $$(SETUP)/eco.tcl flow/spef_merge.py flow/eco_detours.tcl flow/detour_guides_apply.tcl \
		flow/detour_guides_alone.tcl flow/global_route_setup.tcl $$(ECO_SETUP) $$(CONSTRAINTS) $$(OPENROAD_SCRIPTS) $(4) FORCE
	@flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$$(BUILD)/6_eco$(2).odb: $$(HASH)/eco$(2)
	export ECO_PASS=$(1) && $$(call stage,$$(SETUP)/eco.tcl,6_eco$(2))

$$(HASH)/eco$(2)_wires: $$(BUILD)/6_eco$(2).odb flow/eco_wires.tcl $$(ECO_ROUTE_SCRIPTS) $(4) FORCE
	@flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$$(BUILD)/6_eco$(2)_wires.odb: $$(HASH)/eco$(2)_wires
	export ECO_PASS=$(1) && $$(call stage,flow/eco_wires.tcl,6_eco$(2)_wires)

$$(HASH)/eco$(2)_route: $$(BUILD)/6_eco$(2)_wires.odb flow/eco_route.tcl $$(ECO_ROUTE_SCRIPTS) $(4) FORCE
	@flow/hash.sh $$@ $$(filter-out FORCE,$$^)

$$(BUILD)/6_eco$(2)_route.odb: $$(HASH)/eco$(2)_route
	export ECO_PASS=$(1) && $$(call stage,flow/eco_route.tcl,6_eco$(2)_route)
endef

$(eval $(call eco_pass,1,,6_route.odb))
$(eval $(call eco_pass,2,2,6_eco_route.odb))
$(eval $(call eco_pass,3,3,6_eco2_route.odb))
$(eval $(call eco_pass,4,4,6_eco3_route.odb,$(SETUP)/eco_close.tcl))

# finish
# ECO=N finishes the block from the incremental ECO's pass N (1 to 4). The main route stops with markers that
# the first pass's route of the whole block clears (flow/route.tcl), and leaves its antenna misses to the
# ECO's antenna rounds. After a second pass, each pass's own route had moved a few nets it had not chosen a
# few percent over the slew limit; a third pass repaired the 21 pins left on four nets with five cells and a
# route of 11 nets (runs/eco_detours.rst). The third pass of route_nineteenth left one setup endpoint 11 ps
# short at ss, three register clock pins 3.8 ps over the clock slew limit at tt and 17 pins up to 3 ps over
# the slew limit at ss (runs/route_nineteenth.rst). The fourth pass closes those with margins of its own
# (flow/maule_trg/eco_close.tcl), so the default is the fourth pass.
ECO ?= 4
ifeq ($(filter 1 2 3 4,$(ECO)),)
$(error ECO must be 1, 2, 3 or 4, not $(ECO))
endif
ROUTED := 6_eco$(filter-out 1,$(ECO))_route.odb
eco: $(BUILD)/$(ROUTED)
final gds: $(BUILD)/7_final.gds

$(HASH)/final: $(BUILD)/$(ROUTED) flow/finish.tcl flow/gds.py $(OPENROAD_SCRIPTS) FORCE
	@flow/hash.sh $@ $(filter-out FORCE,$^)

$(BUILD)/7_final.odb $(BUILD)/7_final.gds &: $(HASH)/final
	export FINAL_SOURCE=$(ROUTED) && $(call stage,flow/finish.tcl,7_final)
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/7_gds.log

# CI: placement checks in both modes and early sign-off on the globally placed design. From a clean
# build this took about 25 minutes at 8 threads, most of it in global placement.
ci-place: check-place early

check-place: $(BUILD)/4_gplace.odb
	export CHECK_MODE=func && $(call stage,flow/check_place.tcl,check_place_func)
	export CHECK_MODE=shift && $(call stage,flow/check_place.tcl,check_place_shift)

early: $(BUILD)/4_gplace.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/4_gplace.odb --out build/signoff-early

# power feed points for signoff/maule_trg.toml
power-sources: $(BUILD)/3_grid.odb
	$(call stage,flow/power_sources.tcl,power_sources)

clean:
	rm -rf $(BUILD)

FORCE:

# ---------------------------------------------------------------------------
# Verification, models and sign-off

.PHONY: ci model cases bench mutants fourstate scan lane-table sustained targets signoff views model-compare pictures

# reference model and the committed cases
model:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/make_cases.py

# testbench, coverage and mutants through the sign-off command
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only coverage,mutants --out build/signoff-mutants

# project checks
fourstate:
	tests/fourstate/run.sh

scan: $(BUILD)/7_final.odb
	tests/scan/run.sh --odb $(BUILD)/7_final.odb

# lane table on the parasitics that the last whole sign-off run extracted
SIGNOFF_SPEF := build/signoff/$(DESIGN)/parasitics
LANE_TABLE := CHECK_ODB=$(BUILD)/7_final.odb CHECK_OUT=build/checks \
	CHECK_SPEF_SLOW=$(SIGNOFF_SPEF)/ss_100C_1v60.spef CHECK_SPEF_FAST=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef \
	$(OPENROAD) scripts/lane_table.tcl

lane-table: $(BUILD)/7_final.odb
	$(LANE_TABLE)

# sustained workload on RTL and on the routed netlist: throughput and latency
sustained: $(BUILD)/7_final.odb
	scripts/sustained.sh both --netlist $(BUILD)/7_final.v

targets: $(BUILD)/4_gplace.odb
	TARGET_ODB=$(BUILD)/4_gplace.odb $(OPENROAD) scripts/check_targets.tcl

# every landing
ci:
	scripts/ci.sh

# the whole sign-off from a clean build, with the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/7_final.gds views
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || status=1; \
	tests/fourstate/run.sh || status=1; \
	tests/scan/run.sh --odb $(BUILD)/7_final.odb || status=1; \
	$(LANE_TABLE) || status=1; \
	scripts/sustained.sh both --netlist $(BUILD)/7_final.v || status=1; \
	$(OPENROAD) scripts/model_compare.tcl || status=1; \
	exit $$status

# layout, clock tree and congestion pictures of the routed block
PICTURES := $(BUILD)/pictures
pictures: $(BUILD)/$(ROUTED)
	@mkdir -p $(PICTURES)
	PICTURE_ODB=$(BUILD)/$(ROUTED) PICTURE_OUT=$(PICTURES)/shapes.txt $(OPENROAD) scripts/layout_shapes.tcl
	for picture in layout clock; do $(PYTHON_EXE) scripts/layout_png.py $(PICTURES)/shapes.txt $(PICTURES)/$$picture.png $$picture || exit 1; done
	$(PYTHON_EXE) scripts/layout_png.py $(PICTURES)/shapes.txt $(PICTURES)/congestion.png congestion $(BUILD)/reports/6_congestion.rpt

# hand-off views: abstract and netlist, then a timing model for each corner and mode and the constraints of
# each mode, every one in a session of its own. A corner's function-mode session extracts the SPEF that its
# other sessions read, so the sessions run side by side in two waves, each logging to its own file.
view_session = (export VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) && \
	$(OPENROAD) flow/views.tcl > $(LOGS)/$(4).log 2>&1 && echo "views: $(4) done" || \
	{ echo "views: $(4) failed, see $(LOGS)/$(4).log"; exit 1; })
views: $(BUILD)/7_final.odb $(BUILD)/7_final.gds
	@mkdir -p $(LOGS)
	$(call view_session,abstract,,,views_abstract) & pids=$$!; \
	for corner in slow fast typical; do \
	    $(call view_session,model,$$corner,func,views_$${corner}_func) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	pids=""; \
	for corner in slow fast typical; do \
	    $(call view_session,model,$$corner,shift,views_$${corner}_shift) & pids="$$pids $$!"; \
	done; \
	for mode in func shift; do \
	    $(call view_session,constraints,slow,$$mode,views_$${mode}_constraints) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	cp $(BUILD)/7_final.gds $(BUILD)/handoff/maule_trg.gds

# the timing models against the block at ss and ff, after make views
model-compare:
	$(OPENROAD) scripts/model_compare.tcl
