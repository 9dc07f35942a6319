# Stages after the clock tree, the same at both levels:
#   cts -> repair (slow and fast together, functional mode)
#       -> hold_shift, hold_capture (hold in the test modes)
#       -> groute (global routing, repair, antennas) -> droute (detailed
#          routing, fillers) -> final (extracted timing, ECO)
#   and a second ECO round on the final database, in a folder of its own
#   (build/fte_lane_eco, build/fte_top_eco); the lane's is its final
#   database and GDS, and the top has a third round (build/fte_top_eco3)

after_tree_tcl := $(common_tcl) flow/common/routed.tcl flow/common/scale_spef.py
repair_tcl := $(after_tree_tcl) flow/common/repair.tcl flow/common/checks.tcl
hold_tcl := $(after_tree_tcl) flow/common/hold.tcl
groute_tcl := $(after_tree_tcl) flow/common/groute.tcl flow/common/diodes.tcl flow/common/checks.tcl
droute_tcl := $(after_tree_tcl) flow/common/droute.tcl flow/common/checks.tcl
final_tcl := $(after_tree_tcl) flow/common/extraction.tcl flow/common/final.tcl flow/common/eco.tcl flow/common/checks.tcl
extract_tcl := $(after_tree_tcl) flow/common/extract.tcl flow/common/extraction.tcl
kit_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
kit_lefs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_lefs = $(foreach macro,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
sram_gds = $(foreach macro,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

lane_macros := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
top_macros := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# routed_stages PREFIX DIR DESIGN SDC EXTRA_ENV EXTRA_DEPS
define routed_stages
.PHONY: $(1)-repair $(1)-groute $(1)-droute $(1)-final
$(1)-repair: $(2)/hold_capture.odb
$(1)-groute: $(2)/groute.odb
$(1)-droute: $(2)/droute.odb
$(1)-final: $(2)/final.odb $(2)/final_extracted.spef

$(2)/repair.stamp: $(2)/cts.odb $(4) $$(repair_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/repair.odb: $(2)/repair.stamp
	CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) $$(call run_stage,$(2)/repair.log,flow/common/repair.tcl)

$(2)/hold_shift.stamp: $(2)/repair.odb $(4) $$(hold_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/hold_shift.odb: $(2)/hold_shift.stamp
	SIGNOFF_MODE=shift FROM_STAGE=repair TO_STAGE=hold_shift CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) \
	  $$(call run_stage,$(2)/hold_shift.log,flow/common/hold.tcl)

$(2)/hold_capture.stamp: $(2)/hold_shift.odb $(4) $$(hold_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/hold_capture.odb: $(2)/hold_capture.stamp
	SIGNOFF_MODE=capture FROM_STAGE=hold_shift TO_STAGE=hold_capture CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) \
	  $$(call run_stage,$(2)/hold_capture.log,flow/common/hold.tcl)

$(2)/groute.stamp: $(2)/hold_capture.odb $(4) $$(groute_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $$(wildcard flow/$(3)/groute.tcl) $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/groute.odb: $(2)/groute.stamp
	FROM_STAGE=hold_capture CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) \
	  $$(call run_stage,$(2)/groute.log,flow/common/groute.tcl)

$(2)/droute.stamp: $(2)/groute.odb $(4) $$(droute_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ -- $$(filter-out FORCE,$$^)
$(2)/droute.odb: $(2)/droute.stamp
	DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) $$(call run_stage,$(2)/droute.log,flow/common/droute.tcl)

# extraction in sessions of their own, because it edits the wiring
$(2)/droute_extracted.stamp: $(2)/droute.odb $(4) $$(extract_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/droute_extracted.spef: $(2)/droute_extracted.stamp
	FROM_STAGE=droute CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) \
	  $$(call run_stage,$(2)/droute_extract.log,flow/common/extract.tcl)

$(2)/final.stamp: $(2)/droute.odb $(2)/droute_extracted.spef $(4) $$(final_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/final.odb $(2)/final.def $(2)/final.v &: $(2)/final.stamp
	CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) $$(call run_stage,$(2)/final.log,flow/common/final.tcl)

$(2)/final_extracted.stamp: $(2)/final.odb $(4) $$(extract_tcl) flow/$(3)/setup.tcl flow/$(3)/routing.tcl $(6) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(2)/final_extracted.spef: $(2)/final_extracted.stamp
	FROM_STAGE=final CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(3) RESULTS=$(2) SDC_FILE=$(4) $(5) \
	  $$(call run_stage,$(2)/final_extract.log,flow/common/extract.tcl)
endef

$(eval $(call routed_stages,lane,$(LANE),fte_lane,$(LANE_SDC),,))
$(eval $(call routed_stages,top,$(TOP),fte_top,$(TOP_SDC),LANE_VIEWS=build/fte_lane,$(lane_corner_views)))

# A second ECO round at each level, on the first round's final database and
# its extraction: a round's edits move and reroute nets that the first
# extraction did not see (a lane net of 707 um left 2% over its slew limit),
# and only a fresh extraction shows them. final.tcl mends droute.odb on its
# droute_extracted parasitics, so the round's folder holds those two under
# that name, and its own results keep the final names.
# eco_round PREFIX FIRST DIR DESIGN SDC EXTRA_ENV EXTRA_DEPS
define eco_round
.PHONY: $(1)-eco
$(1)-eco: $(3)/final.gds $(3)/final_extracted.spef

$(3)/final.stamp: $(2)/final.odb $(2)/final_extracted.spef $(5) $$(final_tcl) flow/$(4)/setup.tcl flow/$(4)/routing.tcl $(7) FORCE
	@mkdir -p $(3)
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(3)/final.odb $(3)/final.def $(3)/final.v &: $(3)/final.stamp
	cp $(2)/final.odb $(3)/droute.odb
	for corner in $$(REPAIR_CORNERS); do cp $(2)/final_extracted_$$$$corner.spef $(3)/droute_extracted_$$$$corner.spef || exit 1; done
	CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(4) RESULTS=$(3) SDC_FILE=$(5) $(6) \
	  $$(call run_stage,$(3)/final.log,flow/common/final.tcl)

$(3)/final_extracted.stamp: $(3)/final.odb $(5) $$(extract_tcl) flow/$(4)/setup.tcl flow/$(4)/routing.tcl $(7) FORCE
	@$$(stamp) $$@ CORNERS="$$(REPAIR_CORNERS)" -- $$(filter-out FORCE,$$^)
$(3)/final_extracted.spef: $(3)/final_extracted.stamp
	FROM_STAGE=final CORNERS="$$(REPAIR_CORNERS)" DESIGN=$(4) RESULTS=$(3) SDC_FILE=$(5) $(6) \
	  $$(call run_stage,$(3)/final_extract.log,flow/common/extract.tcl)
endef

LANE_ECO := $(LANE)_eco
TOP_ECO := build/fte_top_eco
$(eval $(call eco_round,lane,$(LANE),$(LANE_ECO),fte_lane,$(LANE_SDC),,))
$(eval $(call eco_round,top,$(TOP),$(TOP_ECO),fte_top,$(TOP_SDC),LANE_VIEWS=build/fte_lane,$(lane_corner_views)))

# A third round at the top, on the second round's extraction. In the
# top's build of commit ac318b8 the second round mended a fanout limit
# with two buffers that its setup repair read on estimates, and the
# extraction after it read -0.278 ns on four transform registers; a third
# round sized up three cells and read +0.122 ns. A round with nothing to
# mend saves the database as it found it.
TOP_ECO3 := build/fte_top_eco3
$(eval $(call eco_round,top3,$(TOP_ECO),$(TOP_ECO3),fte_top,$(TOP_SDC),LANE_VIEWS=build/fte_lane,$(lane_corner_views)))

$(LANE_ECO)/final.gds: $(LANE_ECO)/final.def flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(lane_macros)) \
	  -- $(kit_gds) $(call sram_gds,$(lane_macros)) -o $@.tmp fte_lane > $(LANE_ECO)/stream.log 2>&1 \
	  || { tail -n 20 $(LANE_ECO)/stream.log; exit 1; }
	mv $@.tmp $@

$(TOP_ECO)/final.gds $(TOP_ECO3)/final.gds: %/final.gds: %/final.def build/fte_lane_eco/final.gds build/fte_lane/fte_lane.lef flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(top_macros)) build/fte_lane/fte_lane.lef \
	  -- $(kit_gds) $(call sram_gds,$(top_macros)) build/fte_lane_eco/final.gds -o $@.tmp fte_top > $*/stream.log 2>&1 \
	  || { tail -n 20 $*/stream.log; exit 1; }
	mv $@.tmp $@

# the lane's timing views, one session a corner
.PHONY: lane-views
lane-views: $(LANE_ECO)/final.odb $(LANE_ECO)/final_extracted.spef
	for corner in $(ALL_CORNERS); do $(MAKE) lane-abstract VIEW_CORNER=$$corner || exit 1; done
