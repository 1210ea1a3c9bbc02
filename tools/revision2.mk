# Revision 2: the RTL and bench patches on a copy of the sources, the
# patched RTL's synthesis, and the metal-only ECO of each level on release
# 2.2's routed database (flow/metal_eco.tcl with the level's table in
# eco/revision2/).

REVISION2_DIR := $(BUILD)/revision2
REVISION2_SRC := $(REVISION2_DIR)/src
REVISION2_CASES := eco/revision2/cases

# REVISION 2 SOURCES
# Release 2.2's sources stay as tagged. A copy of rtl/, tb/ and designs/
# takes the revision 2 patches of the RTL and the bench. A patch that does
# not apply exactly, or a case that no test reads, stops the target.
REVISION2_CASE_TESTS := subst:subst hover:hover hold_start:hold_start hold_break:hold_break \
  hold_reset:hold_reset swap_return:subst
revision2_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION2_SRC) \
  -i $(abspath $(1)) > $(REVISION2_SRC)/$(notdir $(1)).log 2>&1 \
  || { cat $(REVISION2_SRC)/$(notdir $(1)).log; echo "revision2: $(1) does not apply"; exit 1; }

.PHONY: revision2-copy
revision2-copy:
	rm -rf $(REVISION2_SRC)
	mkdir -p $(REVISION2_SRC)/tools $(REVISION2_SRC)/eco/revision2
	cp -r rtl tb designs $(REVISION2_SRC)/
	cp -r $(REVISION2_CASES) $(REVISION2_SRC)/eco/revision2/
	cp tools/run_bench.sh $(REVISION2_SRC)/tools/
	$(call revision2_patch,eco/revision2/rtl.patch)
	$(call revision2_patch,eco/revision2/tb.patch)
	for folder in $$($(PYTHON) -c "import json; print(' '.join(json.load(open('designs/fcp_top.json'))['bench']['data']))"); do \
	  mkdir -p $(REVISION2_SRC)/$$(dirname $$folder) && cp -r $$folder $(REVISION2_SRC)/$$folder || exit 1; done
	for folder in $(REVISION2_CASES)/*/; do \
	  case=$$(basename $$folder); \
	  echo " $(REVISION2_CASE_TESTS) " | grep -q " $$case:" || { echo "revision2: no test reads the case $$case"; exit 1; }; \
	done
	$(PYTHON) scripts/revision2_design.py --source $(REVISION2_SRC) --out $(REVISION2_DIR)/designs

# REVISION 2 BENCH
# Every run of the design on revision 1's cases, which hold no probe that
# revision 2 would hold, then the revision 2 tests on eco/revision2/cases.
.PHONY: revision2-rtl
revision2-rtl: revision2-copy
	BENCH_LOGS=$(REVISION2_SRC)/runs $(REVISION2_SRC)/tools/run_bench.sh $(REVISION2_SRC)/revision2.json \
	  | tee $(REVISION2_SRC)/bench.log
	@! grep -q "FAIL" $(REVISION2_SRC)/bench.log

# REVISION 2 SYNTHESIS
# The patched RTL through the same synthesis as release 2.2, for the
# equivalence of each level's ECO netlist.
revision2_sources = $(addprefix $(REVISION2_SRC)/,$($(1)_SOURCES))

.PHONY: revision2-synth-probe revision2-synth-top
revision2-synth-probe revision2-synth-top: revision2-synth-%: revision2-copy
	mkdir -p $(REVISION2_DIR)/$($*_DESIGN)/synth
	cd $(REVISION2_SRC) && SYNTH_TOP=$($*_DESIGN) SYNTH_OUT_DIR=$(REVISION2_DIR)/$($*_DESIGN)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$($*_LIBS)" SYNTH_LEFS="$($*_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$($*_SOURCES)" \
	SYNTH_PARAMS="$($*_PARAMS)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_SDC=$(abspath $($*_SDC)) SYNTH_SDC_DIRS=/opt/signoff \
	$(SYNTHESIZER) $(CURDIR)/tools/synth.tcl > $(REVISION2_DIR)/$($*_DESIGN)/synth/synth.log 2>&1 \
	  || { tail -20 $(REVISION2_DIR)/$($*_DESIGN)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(REVISION2_DIR)/$($*_DESIGN)/synth/synth.log

# METAL-ONLY ECO
# The level's table moves pins of existing cells, spares among them, onto
# existing or new nets in release 2.2's final database; the router redoes
# the touched nets and any antenna bridge. The result is the flow's variant
# revision2 from its report step on, with its own DEF, GDS and, for the
# partition, its views. The top's variant reads the revision 2 partition.
REVISION2_VARIANT := revision2
REVISION2_ROUTE_CALLS := 8
# each level's own global routing reserves (flow/hooks/pre_global_route.tcl
# and flow/top/pre_global_route.tcl)
REVISION2_LAYER_RESERVE_probe := Metal2 0.35 Metal3 0.05 Metal4 0.0 Metal5 0.05
REVISION2_LAYER_RESERVE_top := Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0
REVISION2_PROBE_VIEWS := $(REVISION2_DIR)/fcp_probe/views

# $(call revision2_libs,LEVEL,CORNER): the level's libraries at a corner
revision2_libs = $(if $(filter top,$(1)),$(call top_VIEW_LIBS,$(2),$(REVISION2_PROBE_VIEWS)),$(call corner_libs,$(2)))

# $(call revision2_layout,LEVEL): the ECO, the report step and the GDS
define revision2_layout
	rm -rf $(call results,$(1),$(REVISION2_VARIANT)) $(call logs,$(1),$(REVISION2_VARIANT)) \
	  $(call reports,$(1),$(REVISION2_VARIANT))
	mkdir -p $(call results,$(1),$(REVISION2_VARIANT)) $(call logs,$(1),$(REVISION2_VARIANT)) \
	  $(call reports,$(1),$(REVISION2_VARIANT)) $(REVISION2_DIR)/$($(1)_DESIGN)
	ln -sfn $(BUILD)/$($(1)_DESIGN)/floorplan $(REVISION2_DIR)/$($(1)_DESIGN)/floorplan
	cp $(call results,$(1),eco)/6_1_fill.sdc $(call results,$(1),eco)/6_final.sdc $(call results,$(1),$(REVISION2_VARIANT))/
	PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	FCP_FLOW_DIR=$(CURDIR)/flow FCP_SDC=$(abspath $($(1)_SDC)) \
	FCP_LIBS_SLOW="$(call revision2_libs,$(1),slow)" FCP_LIBS_TYP="$(call revision2_libs,$(1),typ)" \
	FCP_LIBS_FAST="$(call revision2_libs,$(1),fast)" \
	REPORTS_DIR=$(call reports,$(1),$(REVISION2_VARIANT)) FCP_ECO_NAME=revision2 FCP_ECO_NET_PREFIX=rev2_ FCP_ECO_TABLE=$(abspath eco/revision2/$(1)_spares.txt) \
	FCP_ROUTE_CALLS=$(REVISION2_ROUTE_CALLS) FCP_LAYER_RESERVE="$(REVISION2_LAYER_RESERVE_$(1))" FCP_DB=$(call results,$(1),eco)/6_final.odb FCP_OUT_DB=$(call results,$(1),$(REVISION2_VARIANT))/6_1_fill.odb \
	$(PLACER) -threads $(FLOW_THREADS) -exit flow/metal_eco.tcl > $(call logs,$(1),$(REVISION2_VARIANT))/6_0_revision2.log 2>&1 \
	  || { tail -20 $(call logs,$(1),$(REVISION2_VARIANT))/6_0_revision2.log; exit 1; }
	grep -h "^revision2\|violations\|DRT-0199" $(call logs,$(1),$(REVISION2_VARIANT))/6_0_revision2.log | tail -8
	$(call orfs,$(1),FCP_BUILD=$(REVISION2_DIR)/$($(1)_DESIGN) FLOW_VARIANT=$(REVISION2_VARIANT) do-6_report do-gds)
	$(call write_def,$(1),6_final.odb,../revision2/$($(1)_DESIGN)/final.def,$(REVISION2_VARIANT))
	cp $(call results,$(1),$(REVISION2_VARIANT))/6_final.gds $(REVISION2_DIR)/$($(1)_DESIGN)/final.gds
	cp $(call reports,$(1),$(REVISION2_VARIANT))/fcp_final.rpt $(REVISION2_DIR)/$($(1)_DESIGN)/
endef

.PHONY: revision2-probe run-revision2-probe revision2-views-probe run-revision2-views-probe
revision2-probe: final-probe
	$(call stage,revision2-probe,$(BUILD)/fcp_probe/stamps/revision2,\
	  $(BUILD)/fcp_probe/stamps/final flow/metal_eco.tcl eco/revision2/probe_spares.txt,$(FLOW_SEED) $(REVISION2_ROUTE_CALLS) $(REVISION2_LAYER_RESERVE_probe),run-revision2-probe)

run-revision2-probe:
	$(call revision2_layout,probe)

revision2-views-probe: revision2-probe
	$(call stage,revision2-views-probe,$(BUILD)/fcp_probe/stamps/revision2_views,\
	  $(BUILD)/fcp_probe/stamps/revision2 flow/abstract.tcl scripts/spef_corners.py,slow typ fast,run-revision2-views-probe)

run-revision2-views-probe:
	$(call write_views,6_final,spef,$(REVISION2_VARIANT),$(REVISION2_PROBE_VIEWS))

.PHONY: revision2-top run-revision2-top
revision2-top: final-top revision2-views-probe
	$(call stage,revision2-top,$(BUILD)/fcp_top/stamps/revision2,\
	  $(BUILD)/fcp_top/stamps/final $(BUILD)/fcp_probe/stamps/revision2_views flow/metal_eco.tcl \
	  eco/revision2/top_spares.txt,$(FLOW_SEED) $(REVISION2_ROUTE_CALLS) $(REVISION2_LAYER_RESERVE_top),run-revision2-top)

run-revision2-top:
	$(call revision2_layout,top)

.PHONY: revision2
revision2: revision2-top revision2-synth-probe revision2-synth-top

# HAND-OFF VIEWS
# The same views as release 2.2's, from the revision 2 variant of each level.
.PHONY: handoff-revision2
handoff-revision2: revision2-top
	$(call handoff_probe,$(REVISION2_DIR)/handoff,$(REVISION2_PROBE_VIEWS),$(REVISION2_DIR)/fcp_probe,$(REVISION2_VARIANT),$(abspath $(probe_SDC)))
	$(call handoff_top,$(REVISION2_DIR)/handoff,$(REVISION2_VARIANT),$(REVISION2_DIR)/fcp_top,$(REVISION2_PROBE_VIEWS),$(abspath $(top_SDC)))

# SPARES AND MASKS
# Spares used and left at each level, against release 2.2's final DEF, and
# the GDS of each level against release 2.2's, layer by layer: only metal
# and via layers may differ. REVISION2_SPARES_USED is the count of each
# level's table.
REVISION2_SPARES_USED_probe := $(shell grep -c '^spare_' eco/revision2/probe_spares.txt)
REVISION2_SPARES_USED_top := $(shell grep -c '^spare_' eco/revision2/top_spares.txt)

.PHONY: revision2-spares revision2-masks
revision2-spares: revision2-top
	$(MAKE) --no-print-directory spare-use-probe SPARE_BASE_DEF=build/fcp_probe/final.def \
	  SPARE_ECO_DEF=build/revision2/fcp_probe/final.def SPARE_USE_DIR=build/revision2/spares \
	  SPARE_USE_FLAGS="--expect-used $(REVISION2_SPARES_USED_probe)"
	$(MAKE) --no-print-directory spare-use-top SPARE_BASE_DEF=build/fcp_top/final.def \
	  SPARE_ECO_DEF=build/revision2/fcp_top/final.def SPARE_USE_DIR=build/revision2/spares \
	  SPARE_USE_FLAGS="--expect-used $(REVISION2_SPARES_USED_top)"

revision2-masks: revision2-top
	@mkdir -p build/revision2/masks
	$(MAKE) --no-print-directory gds-compare GDS_OLD=build/fcp_probe/final.gds \
	  GDS_NEW=build/revision2/fcp_probe/final.gds GDS_TOP=fcp_probe GDS_REPORT=build/revision2/masks/fcp_probe.txt
	$(MAKE) --no-print-directory gds-compare GDS_OLD=build/fcp_top/final.gds \
	  GDS_NEW=build/revision2/fcp_top/final.gds GDS_TOP=fcp_top GDS_REPORT=build/revision2/masks/fcp_top.txt

# RELEASE 2.2'S CHECKS ON REVISION 2
# The target checks, scan shift and the four-state reset check of release
# 2.2, on the two sign-off runs of revision 2 and its final DEFs. The
# lockstep comparison with release 1.1 does not apply: revision 2 changes
# the function.
REVISION2_SIGNOFF_probe := $(BUILD)/signoff/fcp_probe_revision2
REVISION2_SIGNOFF_top := $(BUILD)/signoff/fcp_top_revision2

.PHONY: revision2-targets revision2-scan-shift revision2-reset-x
revision2-targets:
	$(MAKE) --no-print-directory check-targets TARGETS_DIR=$(REVISION2_DIR)/targets \
	  PROBE_SIGNOFF=$(REVISION2_SIGNOFF_probe) TOP_SIGNOFF=$(REVISION2_SIGNOFF_top) \
	  TARGET_DEF_probe=$(REVISION2_DIR)/fcp_probe/final.def TARGET_DEF_top=$(REVISION2_DIR)/fcp_top/final.def \
	  TARGET_VIEWS_probe=$(REVISION2_PROBE_VIEWS)

revision2-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_DIR=$(REVISION2_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(REVISION2_SIGNOFF_top)/layout/final.v SCAN_PROBE_NETLIST=$(REVISION2_SIGNOFF_probe)/layout/final.v \
	  SCAN_TOP_SPEF=$(REVISION2_SIGNOFF_top)/parasitics/$(SCAN_CORNER).spef \
	  SCAN_PROBE_SPEF=$(REVISION2_SIGNOFF_probe)/parasitics/$(SCAN_CORNER).spef

revision2-reset-x:
	$(MAKE) --no-print-directory xcheck-top XCHECK_DIR=$(REVISION2_DIR)/xcheck XCHECK_NETLIST_TARGETS= \
	  XCHECK_TOP_NETLIST=$(REVISION2_SIGNOFF_top)/layout/final.v XCHECK_PROBE_NETLIST=$(REVISION2_SIGNOFF_probe)/layout/final.v

# PICTURE
# The partition's placement with its spare clusters and the wires of the
# nets that revision 2 adds.
.PHONY: picture-revision2-probe
picture-revision2-probe: revision2-probe
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(REVISION2_DIR)/fcp_probe/final.def $(BUILD)/fcp_probe/floorplan/floorplan.json \
	  doc/img/fcp_probe_revision2.png --lef $(probe_PICTURE_LEFS) --width 900 \
	  --spares $$(sed -n 's/^export FCP_SPARE_REACH = //p' flow/platform.mk) --nets 'rev2_.*' \
	  > $(REVISION2_DIR)/picture.log 2>&1 || { cat $(REVISION2_DIR)/picture.log; exit 1; }
	grep "^picture" $(REVISION2_DIR)/picture.log
