# seymouria-fte implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
MODE ?= func
CORNER ?= slow_1p08V_125C
VIEW_CORNER ?= $(CORNER)
FIT_WIDTH ?=

# The SDCs select their mode by this variable.
export SIGNOFF_MODE := $(MODE)
export FLOW_DIR := flow
export THREADS MODE CORNER FIT_WIDTH

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
lane_rtl := $(call design_files,designs/fte_lane.json)
top_rtl := $(call design_files,designs/fte_top.json)

# A trial width goes to a folder of its own and leaves the RTL default alone.
ifeq ($(FIT_WIDTH),)
LANE := build/fte_lane
else
LANE := build/fte_lane_w$(FIT_WIDTH)
endif
TOP := build/fte_top

LANE_SDC ?= constraints/fte_lane.sdc
TOP_SDC ?= constraints/fte_top.sdc

stamp := flow/common/stamp.sh
# the database the lane's abstract and timing views are written from: the
# final one of its second ECO round, or an earlier stage for a trial
LANE_ABSTRACT_STAGE ?= final
REPAIR_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ALL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

openroad := openroad -no_init -no_splash -exit -threads $(THREADS)

# run_stage LOG SCRIPT: an OpenROAD stage, its log shown when it fails
run_stage = $(openroad) $(2) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
run_synthesis = yosys -c flow/common/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

common_tcl := flow/common/kit.tcl flow/common/setup.tcl
floorplan_tcl := $(common_tcl) flow/common/floorplan.tcl flow/common/scan.tcl flow/common/checks.tcl
global_tcl := $(common_tcl) flow/common/global.tcl flow/common/scan.tcl flow/common/checks.tcl
place_tcl := $(common_tcl) flow/common/place.tcl flow/common/checks.tcl
cts_tcl := $(common_tcl) flow/common/cts.tcl flow/common/checks.tcl
abstract_tcl := $(common_tcl) flow/common/abstract.tcl flow/common/routed.tcl flow/common/extraction.tcl flow/common/scale_spef.py flow/fte_lane/routing.tcl

.PHONY: lane-synth lane-floorplan lane-global lane-place lane-cts lane-abstract
.PHONY: top-synth top-floorplan top-global top-place top-cts
.PHONY: ci-place lane-picture top-picture
.PHONY: all FORCE
all: top-place
FORCE:

# lane

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-global: $(LANE)/global.odb
lane-place: $(LANE)/place.odb
lane-cts: $(LANE)/cts.odb
lane-abstract: $(LANE)/fte_lane.lef $(LANE)/fte_lane_$(VIEW_CORNER).lib

$(LANE)/synth.stamp: $(lane_rtl) flow/common/kit.tcl flow/common/synth.tcl flow/common/abc.script flow/common/abc_depth.script flow/common/cell_count.py flow/fte_lane/setup.tcl FORCE
	@$(stamp) $@ FIT_WIDTH=$(FIT_WIDTH) -- $(filter-out FORCE,$^)

$(LANE)/synth.v: $(LANE)/synth.stamp
	DESIGN=fte_lane RESULTS=$(LANE) RTL_FILES="$(lane_rtl)" $(call run_synthesis,$(LANE)/synth.log)
	cat $(LANE)/synth_cells.txt

$(LANE)/floorplan.stamp: $(LANE)/synth.v $(LANE_SDC) $(floorplan_tcl) flow/fte_lane/setup.tcl flow/fte_lane/floorplan.tcl flow/fte_lane/pdn.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) -- $(filter-out FORCE,$^)

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) $(call run_stage,$(LANE)/floorplan.log,flow/common/floorplan.tcl)

$(LANE)/global.stamp: $(LANE)/floorplan.odb $(LANE_SDC) $(global_tcl) flow/fte_lane/setup.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(LANE)/global.odb: $(LANE)/global.stamp
	DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) $(call run_stage,$(LANE)/global.log,flow/common/global.tcl)

$(LANE)/place.stamp: $(LANE)/global.odb $(LANE_SDC) $(place_tcl) flow/fte_lane/setup.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(LANE)/place.odb: $(LANE)/place.stamp
	DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) $(call run_stage,$(LANE)/place.log,flow/common/place.tcl)

$(LANE)/cts.stamp: $(LANE)/place.odb $(LANE_SDC) $(cts_tcl) flow/fte_lane/setup.tcl flow/fte_lane/clock.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(LANE)/cts.odb: $(LANE)/cts.stamp
	DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) $(call run_stage,$(LANE)/cts.log,flow/common/cts.tcl)

# One session for each corner: with several corners loaded, every view
# would carry the slow corner's clock-to-output.
# VIEW_CORNER names the view's corner alone, so that the stages before
# keep the corner they were built at.
LANE_ABSTRACT_DIR = $(if $(filter final,$(LANE_ABSTRACT_STAGE)),$(LANE)_eco,$(LANE))
$(LANE)/abstract_$(VIEW_CORNER).stamp: $(LANE_ABSTRACT_DIR)/$(LANE_ABSTRACT_STAGE).odb $(if $(filter final,$(LANE_ABSTRACT_STAGE)),$(LANE_ABSTRACT_DIR)/final_extracted.spef) $(LANE_SDC) $(abstract_tcl) flow/fte_lane/setup.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(VIEW_CORNER) ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) -- $(filter-out FORCE,$^)

$(LANE)/fte_lane.lef $(LANE)/fte_lane_$(VIEW_CORNER).lib &: $(LANE)/abstract_$(VIEW_CORNER).stamp
	CORNER=$(VIEW_CORNER) ABSTRACT_STAGE=$(LANE_ABSTRACT_STAGE) ABSTRACT_DIR=$(LANE_ABSTRACT_DIR) DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) \
	  $(call run_stage,$(LANE)/abstract_$(VIEW_CORNER).log,flow/common/abstract.tcl)

# top, on the lane's abstract and timing view

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb

$(TOP)/synth.stamp: $(top_rtl) flow/common/kit.tcl flow/common/synth.tcl flow/common/abc.script flow/common/abc_depth.script flow/common/cell_count.py flow/fte_top/setup.tcl FORCE
	@test -n "$(top_rtl)" || { echo "designs/fte_top.json lists no RTL"; exit 1; }
	@$(stamp) $@ -- $(filter-out FORCE,$^)

$(TOP)/synth.v: $(TOP)/synth.stamp
	DESIGN=fte_top RESULTS=$(TOP) RTL_FILES="$(top_rtl)" $(call run_synthesis,$(TOP)/synth.log)
	cat $(TOP)/synth_cells.txt

lane_views := build/fte_lane/fte_lane.lef build/fte_lane/fte_lane_$(CORNER).lib
# views of every corner, for repair at the slow and fast corners together
lane_corner_views := $(foreach corner,$(REPAIR_CORNERS),build/fte_lane/fte_lane_$(corner).lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(lane_views) $(TOP_SDC) $(floorplan_tcl) flow/fte_top/setup.tcl flow/fte_top/floorplan.tcl flow/fte_top/pdn.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) -- $(filter-out FORCE,$^)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	DESIGN=fte_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane $(call run_stage,$(TOP)/floorplan.log,flow/common/floorplan.tcl)

$(TOP)/global.stamp: $(TOP)/floorplan.odb $(lane_views) $(TOP_SDC) $(global_tcl) flow/fte_top/setup.tcl flow/fte_top/global.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(TOP)/global.odb: $(TOP)/global.stamp
	DESIGN=fte_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane $(call run_stage,$(TOP)/global.log,flow/common/global.tcl)

$(TOP)/place.stamp: $(TOP)/global.odb $(lane_views) $(TOP_SDC) $(place_tcl) flow/fte_top/setup.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(TOP)/place.odb: $(TOP)/place.stamp
	DESIGN=fte_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane $(call run_stage,$(TOP)/place.log,flow/common/place.tcl)

# views of the other corners, each written in a session of its own
$(foreach corner,$(filter-out $(CORNER),$(ALL_CORNERS)),$(eval build/fte_lane/fte_lane_$(corner).lib: FORCE ; $$(MAKE) lane-abstract VIEW_CORNER=$(corner) FIT_WIDTH=))

$(TOP)/cts.stamp: $(TOP)/place.odb $(lane_views) $(TOP_SDC) $(cts_tcl) flow/fte_top/setup.tcl flow/fte_top/clock.tcl FORCE
	@$(stamp) $@ MODE=$(MODE) CORNER=$(CORNER) -- $(filter-out FORCE,$^)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	DESIGN=fte_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane $(call run_stage,$(TOP)/cts.log,flow/common/cts.tcl)

ifneq ($(LANE),build/fte_lane)
build/fte_lane/fte_lane.lef build/fte_lane/fte_lane_$(CORNER).lib:
	$(MAKE) lane-abstract FIT_WIDTH=
endif

# CI: the lane through global placement and scan stitching
ci-place: lane-global

# pictures for the run records; a level's final picture is of its second
# ECO round
PICTURE_STAGE ?= final
picture_dir = $(if $(filter final,$(PICTURE_STAGE)),$(1)_eco,$(1))
lane-picture: $(call picture_dir,$(LANE))/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen STAGE=$(PICTURE_STAGE) RESULTS=$(call picture_dir,$(LANE)) RESOLUTION=2.0 PICTURE=runs/fte_lane_$(PICTURE_STAGE).png \
	  $(call run_stage,$(call picture_dir,$(LANE))/picture.log,flow/common/picture.tcl)
	convert runs/fte_lane_$(PICTURE_STAGE).png -resize 1000x1000\> -colors 16 -strip runs/fte_lane_$(PICTURE_STAGE).png

top-picture: $(call picture_dir,$(TOP))/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen STAGE=$(PICTURE_STAGE) RESULTS=$(call picture_dir,$(TOP)) RESOLUTION=2.5 PICTURE=runs/fte_top_$(PICTURE_STAGE).png \
	  $(call run_stage,$(call picture_dir,$(TOP))/picture.log,flow/common/picture.tcl)
	convert runs/fte_top_$(PICTURE_STAGE).png -resize 1000x1000\> -colors 16 -strip runs/fte_top_$(PICTURE_STAGE).png

# placed timing in every mode, one session a mode
.PHONY: lane-modes top-modes
lane-modes: $(LANE)/place.odb
	for mode in func shift capture bist; do \
	  SIGNOFF_MODE=$$mode DESIGN=fte_lane RESULTS=$(LANE) SDC_FILE=$(LANE_SDC) $(openroad) flow/common/modes.tcl > $(LANE)/modes_$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(tr '\n' ' ' < $(LANE)/place_$$mode.txt)"; \
	done

top-modes: $(TOP)/place.odb
	for mode in func shift capture bist; do \
	  SIGNOFF_MODE=$$mode DESIGN=fte_top RESULTS=$(TOP) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane $(openroad) flow/common/modes.tcl > $(TOP)/modes_$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(tr '\n' ' ' < $(TOP)/place_$$mode.txt)"; \
	done

include flow/routed.mk
include tests/flat_timing/flat_timing.mk

-include ci.mk

# netlist simulations of scan and memory BIST, on the newest stitched
# databases or on SIM_NETLISTS="TOP LANE" (.v or .odb)
.PHONY: scan-sim mbist-sim
scan-sim:
	tests/scan/run.sh $(SIM_NETLISTS)

mbist-sim:
	tests/mbist/run.sh $(SIM_NETLISTS)

# Both levels to GDS from a clean checkout, the supply-tap ECO on the top,
# a full sign-off run of the lane and of the ECO's top, and the project's
# own checks on the final netlists and databases. The lane's run goes on
# beside the top's build, which needs only the lane's views, and the own
# checks beside the top's run. The 1.0 top's own run is left out: the
# ECO's run covers the top that is handed off. Every step runs; the target
# fails at the end if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
FINAL_SIMS = $(TAPS)/final.odb build/fte_lane_eco/final.odb
.PHONY: signoff own-final
signoff:
	$(MAKE) lane-eco lane-views
	status=0; \
	signoff run signoff/fte_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_fte_lane.log 2>&1 & lane_run=$$!; \
	$(MAKE) top-eco top-taps || status=1; \
	wait $$lane_run || status=1; \
	tail -n 1 build/signoff_fte_lane.log; \
	signoff run signoff/fte_top_taps.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_fte_top_taps.log 2>&1 & top_run=$$!; \
	$(MAKE) -k -j 3 own-final antenna-lane antenna-top > build/own_final.log 2>&1 || status=1; \
	tail -n 3 build/own_final.log; \
	wait $$top_run || status=1; \
	tail -n 1 build/signoff_fte_top_taps.log; \
	exit $$status

# The map's chain and memory tables are generated again from the final
# netlists, and the simulations are checked against those.
FINAL_MAP := build/final_checks/test_access_tables.rst
own-final:
	mkdir -p build/final_checks
	python3 scripts/test_map.py --run "final netlists of this build" --output $(FINAL_MAP)
	TEST_MAP_TABLES=$(FINAL_MAP) OUT=build/final_checks/scan tests/scan/run.sh $(FINAL_SIMS)
	TEST_MAP_TABLES=$(FINAL_MAP) OUT=build/final_checks/mbist tests/mbist/run.sh $(FINAL_SIMS)
	OUT=build/final_checks/four_state bash tests/four_state/run.sh
	DESIGN=fte_lane PLACED_DB=build/fte_lane_eco/final.odb PLACED_LEGAL=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	DESIGN=fte_top PLACED_DB=$(TAPS)/final.odb PLACED_LEGAL=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	$(MAKE) flat-timing

# The kit's antenna deck on each final GDS, counting a diode or driver only
# from the metal that joins it, so that nets across an SRAM's or a lane's
# edge are judged with the metal and gates inside
.PHONY: antenna-strict antenna-lane antenna-top
antenna-strict: antenna-lane antenna-top

antenna-lane:
	ANTENNA_THREADS=2 scripts/antenna_strict.sh build/fte_lane_eco/final.gds fte_lane build/final_checks/antenna_lane

antenna-top:
	ANTENNA_THREADS=4 scripts/antenna_strict.sh $(TAPS)/final.gds fte_top build/final_checks/antenna_top

# chained rebuffers at global route and in the final database of each
# level, and the worst slack at slow through each chain left in the final
# ones (fails below 0.1 ns)
.PHONY: rebuffer-chains
rebuffer-chains:
	for db in $(LANE)/groute.odb $(TOP)/groute.odb; do \
	  DB=$$db openroad -no_init -no_splash -exit scripts/rebuffer_chains.tcl | grep '^rebuffer_chains:' || exit 1; \
	done
	DESIGN=fte_lane SDC_FILE=$(LANE_SDC) DB=$(LANE_ECO)/final.odb \
	  openroad -no_init -no_splash -exit scripts/rebuffer_chains.tcl | grep '^rebuffer_chains:'
	DESIGN=fte_top SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane DB=$(TAPS)/final.odb \
	  openroad -no_init -no_splash -exit scripts/rebuffer_chains.tcl | grep '^rebuffer_chains:'

include eco/supply_taps.mk
include flow/views.mk
