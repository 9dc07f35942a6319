# Stages after the clock tree, the same at both levels:
#   cts -> repair (slow and fast together, functional mode)
#       -> hold_shift, hold_capture (hold in the test modes)
#       -> groute (global routing, repair, antennas) -> droute (detailed
#          routing, fillers) -> final (extracted timing, ECO) -> final.gds
#   and at the top a second ECO round on the final database, in a folder of
#   its own, whose GDS is the top's

after_tree_tcl := $(common_tcl) flow/common/routed.tcl flow/common/scale_spef.py
repair_tcl := $(after_tree_tcl) flow/common/repair.tcl flow/common/checks.tcl
hold_tcl := $(after_tree_tcl) flow/common/hold.tcl
groute_tcl := $(after_tree_tcl) flow/common/groute.tcl flow/common/checks.tcl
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
.PHONY: $(1)-repair $(1)-groute $(1)-droute $(1)-final $(1)-gds
$(1)-repair: $(2)/hold_capture.odb
$(1)-groute: $(2)/groute.odb
$(1)-droute: $(2)/droute.odb
$(1)-final: $(2)/final.odb $(2)/final_extracted.spef
$(1)-gds: $(2)/final.gds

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

# GDS: the lane's from the kit's cells and SRAMs, the top's with the lane's too
$(LANE)/final.gds: $(LANE)/final.def flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(lane_macros)) \
	  -- $(kit_gds) $(call sram_gds,$(lane_macros)) -o $@.tmp fte_lane > $(LANE)/stream.log 2>&1 \
	  || { tail -n 20 $(LANE)/stream.log; exit 1; }
	mv $@.tmp $@

$(TOP)/final.gds: $(TOP)/final.def build/fte_lane/final.gds build/fte_lane/fte_lane.lef flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(top_macros)) build/fte_lane/fte_lane.lef \
	  -- $(kit_gds) $(call sram_gds,$(top_macros)) build/fte_lane/final.gds -o $@.tmp fte_top > $(TOP)/stream.log 2>&1 \
	  || { tail -n 20 $(TOP)/stream.log; exit 1; }
	mv $@.tmp $@

# A second ECO round at the top, on the first round's final database and
# its extraction. final.tcl mends droute.odb on its droute_extracted
# parasitics, so the round's folder holds those two under that name, and
# its own results keep the final names.
TOP_ECO := build/fte_top_eco
.PHONY: top-eco
top-eco: $(TOP_ECO)/final.gds $(TOP_ECO)/final_extracted.spef

$(TOP_ECO)/final.stamp: $(TOP)/final.odb $(TOP)/final_extracted.spef $(TOP_SDC) $(final_tcl) flow/fte_top/setup.tcl flow/fte_top/routing.tcl $(lane_corner_views) FORCE
	@mkdir -p $(TOP_ECO)
	@$(stamp) $@ CORNERS="$(REPAIR_CORNERS)" -- $(filter-out FORCE,$^)
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v &: $(TOP_ECO)/final.stamp
	cp $(TOP)/final.odb $(TOP_ECO)/droute.odb
	for corner in $(REPAIR_CORNERS); do cp $(TOP)/final_extracted_$$corner.spef $(TOP_ECO)/droute_extracted_$$corner.spef || exit 1; done
	CORNERS="$(REPAIR_CORNERS)" DESIGN=fte_top RESULTS=$(TOP_ECO) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane \
	  $(call run_stage,$(TOP_ECO)/final.log,flow/common/final.tcl)

$(TOP_ECO)/final_extracted.stamp: $(TOP_ECO)/final.odb $(TOP_SDC) $(extract_tcl) flow/fte_top/setup.tcl flow/fte_top/routing.tcl $(lane_corner_views) FORCE
	@$(stamp) $@ CORNERS="$(REPAIR_CORNERS)" -- $(filter-out FORCE,$^)
$(TOP_ECO)/final_extracted.spef: $(TOP_ECO)/final_extracted.stamp
	FROM_STAGE=final CORNERS="$(REPAIR_CORNERS)" DESIGN=fte_top RESULTS=$(TOP_ECO) SDC_FILE=$(TOP_SDC) LANE_VIEWS=build/fte_lane \
	  $(call run_stage,$(TOP_ECO)/final_extract.log,flow/common/extract.tcl)

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def build/fte_lane/final.gds build/fte_lane/fte_lane.lef flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $< $(kit_lefs) $(call sram_lefs,$(top_macros)) build/fte_lane/fte_lane.lef \
	  -- $(kit_gds) $(call sram_gds,$(top_macros)) build/fte_lane/final.gds -o $@.tmp fte_top > $(TOP_ECO)/stream.log 2>&1 \
	  || { tail -n 20 $(TOP_ECO)/stream.log; exit 1; }
	mv $@.tmp $@

# the lane's timing views, one session a corner
.PHONY: lane-views
lane-views: $(LANE)/final.odb $(LANE)/final_extracted.spef
	for corner in $(ALL_CORNERS); do $(MAKE) lane-abstract VIEW_CORNER=$$corner || exit 1; done
