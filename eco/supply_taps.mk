# Release 1.1: the top's supply pins at the die edge, by a metal-only ECO
# on a copy of the 1.0 top's final database. The 1.0 stages stay as they
# are, and these rules only read their results.

TAPS := build/fte_top_taps
taps_tcl := $(common_tcl) eco/supply_taps.tcl eco/wire_shapes.tcl flow/common/checks.tcl

# The stubs need TopMetal2 clear of signal wires between each edge and the
# strap behind the outermost one: the third ECO round's database, with any
# signal net there routed again around that band (eco/supply_band.tcl).
# This database is the one that the supply-tap ECO starts from.
BAND := build/fte_top_band
$(BAND)/final.stamp: $(TOP_ECO3)/final.odb $(after_tree_tcl) eco/supply_band.tcl eco/wire_shapes.tcl $(TOP_SDC) flow/fte_top/setup.tcl flow/fte_top/routing.tcl $(lane_corner_views) FORCE
	@mkdir -p $(BAND)
	@$(stamp) $@ -- $(filter-out FORCE,$^)
$(BAND)/final.odb: $(BAND)/final.stamp
	cp $(TOP_ECO3)/final.odb $(BAND)/start.odb
	DESIGN=fte_top RESULTS=$(BAND) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane \
	  $(call run_stage,$(BAND)/band.log,eco/supply_band.tcl)
	rm $(BAND)/start.odb

.PHONY: top-taps
top-taps: $(TAPS)/final.gds $(TAPS)/final_extracted.spef

$(TAPS)/final.stamp: $(BAND)/final.odb $(taps_tcl) flow/fte_top/setup.tcl FORCE
	@mkdir -p $(TAPS)
	@$(stamp) $@ -- $(filter-out FORCE,$^)
$(TAPS)/final.odb $(TAPS)/final.def $(TAPS)/final.v &: $(TAPS)/final.stamp
	cp $(BAND)/final.odb $(TAPS)/start.odb
	DESIGN=fte_top RESULTS=$(TAPS) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane \
	  $(call run_stage,$(TAPS)/taps.log,eco/supply_taps.tcl)
	rm $(TAPS)/start.odb
	cat $(TAPS)/taps.txt

$(TAPS)/final_extracted.stamp: $(TAPS)/final.odb $(TOP_SDC) $(extract_tcl) flow/fte_top/setup.tcl flow/fte_top/routing.tcl $(lane_corner_views) FORCE
	@$(stamp) $@ CORNERS="$(REPAIR_CORNERS)" -- $(filter-out FORCE,$^)
$(TAPS)/final_extracted.spef: $(TAPS)/final_extracted.stamp
	FROM_STAGE=final CORNERS="$(REPAIR_CORNERS)" DESIGN=fte_top RESULTS=$(TAPS) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane \
	  $(call run_stage,$(TAPS)/final_extract.log,flow/common/extract.tcl)

$(TAPS)/final.gds: $(TAPS)/final.def build/fte_lane_eco/final.gds build/fte_lane/fte_lane.lef flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(top_macros)) build/fte_lane/fte_lane.lef \
	  -- $(kit_gds) $(call sram_gds,$(top_macros)) build/fte_lane_eco/final.gds -o $@.tmp fte_top > $(TAPS)/stream.log 2>&1 \
	  || { tail -n 20 $(TAPS)/stream.log; exit 1; }
	mv $@.tmp $@

# pictures: the whole top as at release 1.0, and one tap in its gap
.PHONY: top-taps-picture
top-taps-picture: $(TAPS)/final.odb
	QT_QPA_PLATFORM=offscreen STAGE=final RESULTS=$(TAPS) RESOLUTION=2.5 PICTURE=runs/fte_top_taps_final.png \
	  $(call run_stage,$(TAPS)/picture.log,flow/common/picture.tcl)
	convert runs/fte_top_taps_final.png -resize 1000x1000\> -colors 16 -strip runs/fte_top_taps_final.png
	QT_QPA_PLATFORM=offscreen RESULTS=$(TAPS) PICTURE=runs/fte_top_taps_gap.png \
	  $(call run_stage,$(TAPS)/pair_picture.log,eco/tap_picture.tcl)
	convert runs/fte_top_taps_gap.png -resize 1000x1000\> -colors 32 -strip runs/fte_top_taps_gap.png
