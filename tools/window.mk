# RELEASE 1.1 WINDOW ECO
# eco/window/eco.tcl runs on each level's release 1.0 final database, the
# partition first, and the flow's variant window finishes it to the final
# DEF and GDS under build/window/. The level's constraints with the window
# appended are a copy there, which the ECO and the hand-off read. The top's
# ECO and its GDS take the partition's ECO views and GDS. Release 1.0's
# stages are not touched.
WINDOW := $(BUILD)/window
WINDOW_MARGIN := 0.05
WINDOW_ROUNDS := 3
WINDOW_PROBE := $(WINDOW)/fcp_probe
WINDOW_TOP := $(WINDOW)/fcp_top
WINDOW_VIEWS := $(WINDOW_PROBE)/views
WINDOW_SDC = $(WINDOW)/$($(1)_DESIGN)/$($(1)_DESIGN).sdc
WINDOW_INPUTS = eco/window/eco.tcl eco/window/window.sdc $($(1)_SDC)

# $(call window_libs,LEVEL,CORNER): the ECO's libraries of a corner
window_libs = $(call corner_libs,$(2)) \
  $(if $(filter top,$(1)),$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(word 2,$(subst :, ,$(CORNER_LIBS_$(2)))).lib \
    $(WINDOW_VIEWS)/fcp_probe_$(2).lib)

# $(call window_eco,LEVEL,START VARIANT): the ECO on the start variant's
# final database, written as the route database of the variant window
define window_eco
	rm -rf $(call results,$(1),window) $(call logs,$(1),window) $(call reports,$(1),window)
	mkdir -p $(call results,$(1),window) $(call logs,$(1),window) $(call reports,$(1),window) $(WINDOW)/$($(1)_DESIGN)
	cat $($(1)_SDC) eco/window/window.sdc > $(call WINDOW_SDC,$(1))
	cp $(call results,$(1),$(2))/6_final.sdc $(call results,$(1),window)/5_route.sdc
	FCP_DB=$(call results,$(1),$(2))/6_final.odb FCP_ECO_DB=$(call results,$(1),window)/5_route.odb \
	FCP_SDC=$(call WINDOW_SDC,$(1)) FCP_LIBS_slow="$(call window_libs,$(1),slow)" \
	FCP_LIBS_typ="$(call window_libs,$(1),typ)" FCP_LIBS_fast="$(call window_libs,$(1),fast)" \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(call reports,$(1),window) \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/platform.mk)" \
	FCP_WINDOW_MARGIN=$(WINDOW_MARGIN) FCP_ECO_ROUNDS=$(WINDOW_ROUNDS) \
	$(PLACER) -threads $(FLOW_THREADS) -exit eco/window/eco.tcl > $(call logs,$(1),window)/5_4_window.log 2>&1 \
	  || { tail -20 $(call logs,$(1),window)/5_4_window.log; exit 1; }
	grep -h "^window" $(call logs,$(1),window)/5_4_window.log | grep -v "^window \(before\|after\) " || true
	grep -h "^window \(before\|after\) " $(call logs,$(1),window)/5_4_window.log
endef

# $(call window_final,LEVEL,FLOW SETTINGS): the variant's final database,
# DEF and GDS
define window_final
	$(call orfs,$(1),FLOW_VARIANT=window $(2) do-finish do-gds)
	$(call write_def,$(1),6_final.odb,../window/$($(1)_DESIGN)/final.def,window)
	cp $(call results,$(1),window)/6_final.gds $(WINDOW)/$($(1)_DESIGN)/final.gds
	cp $(call reports,$(1),window)/fcp_final.rpt $(WINDOW)/$($(1)_DESIGN)/final.rpt
	sed -n '/^stage/,/^Startpoint/p' $(WINDOW)/$($(1)_DESIGN)/final.rpt | grep -v Startpoint
endef

# PARTITION
.PHONY: window window-probe window-top eco-window-probe run-eco-window-probe final-window-probe \
  run-final-window-probe views-window-probe run-views-window-probe
window: window-probe window-top
window-probe: views-window-probe

eco-window-probe: final-probe
	$(call stage,eco-window-probe,$(BUILD)/fcp_probe/stamps/window_eco,\
	  $(BUILD)/fcp_probe/stamps/final $(call WINDOW_INPUTS,probe),\
	  $(WINDOW_MARGIN) $(WINDOW_ROUNDS) $(FLOW_THREADS),run-eco-window-probe)

run-eco-window-probe:
	$(call window_eco,probe,base)

final-window-probe: eco-window-probe
	$(call stage,final-window-probe,$(BUILD)/fcp_probe/stamps/window_final,\
	  $(BUILD)/fcp_probe/stamps/window_eco $(call FINAL_INPUTS,probe),$(FLOW_SEED),run-final-window-probe)

run-final-window-probe:
	$(call window_final,probe)

views-window-probe: final-window-probe
	$(call stage,views-window-probe,$(BUILD)/fcp_probe/stamps/window_views,\
	  $(BUILD)/fcp_probe/stamps/window_final flow/abstract.tcl scripts/spef_corners.py,slow typ fast,run-views-window-probe)

run-views-window-probe:
	$(call write_views,6_final,spef,window,$(WINDOW_VIEWS))

# TOP
# The top's flow reads the partition's LEF, views and GDS from its
# configuration, which names release 1.0's, so the variant's final step is
# given the ECO's in their place.
window_TOP_SETTINGS = ADDITIONAL_LEFS="$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(WINDOW_VIEWS)/fcp_probe.lef" \
  ADDITIONAL_GDS="$(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(WINDOW_PROBE)/final.gds" \
  SLOW_LIB_FILES="$(call window_libs,top,slow)" TYP_LIB_FILES="$(call window_libs,top,typ)" \
  FAST_LIB_FILES="$(call window_libs,top,fast)"

.PHONY: eco-window-top run-eco-window-top final-window-top run-final-window-top
window-top: final-window-top

eco-window-top: final-top views-window-probe
	$(call stage,eco-window-top,$(BUILD)/fcp_top/stamps/window_eco,\
	  $(BUILD)/fcp_top/stamps/final $(BUILD)/fcp_probe/stamps/window_views $(call WINDOW_INPUTS,top),\
	  $(WINDOW_MARGIN) $(WINDOW_ROUNDS) $(FLOW_THREADS),run-eco-window-top)

run-eco-window-top:
	$(call window_eco,top,eco)

final-window-top: eco-window-top
	$(call stage,final-window-top,$(BUILD)/fcp_top/stamps/window_final,\
	  $(BUILD)/fcp_top/stamps/window_eco $(BUILD)/fcp_probe/stamps/window_final $(call FINAL_INPUTS,top),\
	  $(FLOW_SEED),run-final-window-top)

run-final-window-top:
	$(call window_final,top,$(window_TOP_SETTINGS))

# HAND-OFF VIEWS OF RELEASE 1.1
# The same views as release 1.0's, from the ECO's databases and with the
# window in the constraints of every mode
WINDOW_HANDOFF := $(WINDOW)/handoff

.PHONY: handoff-window handoff-window-probe handoff-window-top
handoff-window: handoff-window-probe handoff-window-top

handoff-window-probe: views-window-probe
	$(call handoff_probe,$(WINDOW_HANDOFF),$(WINDOW_VIEWS),$(WINDOW_PROBE),window,$(call WINDOW_SDC,probe))

handoff-window-top: final-window-top handoff-window-probe
	$(call handoff_top,$(WINDOW_HANDOFF),window,$(WINDOW_TOP),$(WINDOW_VIEWS),$(call WINDOW_SDC,top))

# ROUTED EQUIVALENCE OF RELEASE 1.1
# Each ECO'd level's final netlist against its RTL, as for release 1.0
.PHONY: equiv-window equiv-window-probe equiv-window-top
equiv-window: equiv-window-probe equiv-window-top
equiv-window-probe equiv-window-top: EQUIV_ROUTED_DIR := $(WINDOW)/equiv_routed

equiv-window-probe: final-window-probe
	$(call equiv_routed,probe,$(call results,probe,window)/6_final.odb)

equiv-window-top: final-window-top
	$(call equiv_routed,top,$(call results,top,window)/6_final.odb,FCP_TIE_BLOCK_SCAN=1)
