# Crossing mend: the RTL and bench patches on revision 2's copy, the patched
# RTL's synthesis, and the metal-only ECO of each level on release 2.3's
# routed database (flow/metal_eco.tcl with the level's table in
# eco/crossings/).

CROSSINGS_DIR := $(BUILD)/crossings
CROSSINGS_SRC := $(CROSSINGS_DIR)/src
CROSSINGS_BEFORE := $(CROSSINGS_DIR)/before
CROSSINGS_TESTS := start_adc_reset core_reset_read

# SOURCES
# Revision 2's copy with the crossing patches of the RTL and the bench on
# top. The bench patch alone goes on a second copy, whose RTL is revision
# 2's, to show that the new tests fail there.
crossings_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2) \
  -i $(abspath $(1)) > $(2)/$(notdir $(1)).log 2>&1 \
  || { cat $(2)/$(notdir $(1)).log; echo "crossings: $(1) does not apply"; exit 1; }

.PHONY: crossings-copy
crossings-copy: revision2-copy
	rm -rf $(CROSSINGS_SRC) $(CROSSINGS_BEFORE)
	mkdir -p $(CROSSINGS_DIR)
	cp -r $(REVISION2_SRC) $(CROSSINGS_SRC)
	rm -f $(CROSSINGS_SRC)/*.log
	cp -r $(REVISION2_SRC) $(CROSSINGS_BEFORE)
	rm -f $(CROSSINGS_BEFORE)/*.log
	$(call crossings_patch,eco/crossings/rtl.patch,$(CROSSINGS_SRC))
	$(call crossings_patch,eco/crossings/tb.patch,$(CROSSINGS_SRC))
	$(call crossings_patch,eco/crossings/tb.patch,$(CROSSINGS_BEFORE))
	$(PYTHON) scripts/crossings_design.py --source $(CROSSINGS_SRC) --before $(CROSSINGS_BEFORE) \
	  --base $(REVISION2_DIR)/designs --base-source $(REVISION2_SRC) --out $(CROSSINGS_DIR)/designs

# BENCH
# Every run of revision 2's bench and the new tests on the mended RTL, then
# the new tests on revision 2's RTL, where each must fail.
.PHONY: crossings-rtl crossings-rtl-before
crossings-rtl: crossings-copy
	BENCH_LOGS=$(CROSSINGS_SRC)/runs $(CROSSINGS_SRC)/tools/run_bench.sh $(CROSSINGS_SRC)/crossings.json \
	  | tee $(CROSSINGS_SRC)/bench.log
	@! grep -q "FAIL" $(CROSSINGS_SRC)/bench.log

crossings-rtl-before: crossings-copy
	BENCH_LOGS=$(CROSSINGS_BEFORE)/runs $(CROSSINGS_BEFORE)/tools/run_bench.sh $(CROSSINGS_BEFORE)/crossings.json \
	  > $(CROSSINGS_BEFORE)/bench.log; cat $(CROSSINGS_BEFORE)/bench.log
	@for test in $(CROSSINGS_TESTS); do \
	  grep -q "^test=$$test,.* FAIL" $(CROSSINGS_BEFORE)/bench.log \
	    || { echo "crossings: $$test passes on revision 2's RTL"; exit 1; }; done
	@echo "crossings: $(CROSSINGS_TESTS) fail on revision 2's RTL"

# SYNTHESIS
# The patched RTL through the same synthesis as release 2.2, for the
# equivalence of each level's ECO netlist.
crossings_sources = $(addprefix $(CROSSINGS_SRC)/,$($(1)_SOURCES))

.PHONY: crossings-synth-probe crossings-synth-top
crossings-synth-probe crossings-synth-top: crossings-synth-%: crossings-copy
	mkdir -p $(CROSSINGS_DIR)/$($*_DESIGN)/synth
	cd $(CROSSINGS_SRC) && SYNTH_TOP=$($*_DESIGN) SYNTH_OUT_DIR=$(CROSSINGS_DIR)/$($*_DESIGN)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$($*_LIBS)" SYNTH_LEFS="$($*_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$($*_SOURCES)" \
	SYNTH_PARAMS="$($*_PARAMS)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_SDC=$(abspath $($*_SDC)) SYNTH_SDC_DIRS=/opt/signoff \
	$(SYNTHESIZER) $(CURDIR)/tools/synth.tcl > $(CROSSINGS_DIR)/$($*_DESIGN)/synth/synth.log 2>&1 \
	  || { tail -20 $(CROSSINGS_DIR)/$($*_DESIGN)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(CROSSINGS_DIR)/$($*_DESIGN)/synth/synth.log

# HELD DATA
# The data of every qualified crossing in the level's sign-off configuration
# has no live reset in the mended synthesis and in the ECO netlist, and has
# one in revision 2's synthesis, where the check must fail.
.PHONY: crossings-held-resets
crossings-held-resets: crossings-synth-probe crossings-synth-top
	@mkdir -p $(CROSSINGS_DIR)/held_resets
	for level in probe top; do \
	  $(PYTHON) scripts/check_held_resets.py signoff/fcp_$${level}_crossings.toml \
	    $(CROSSINGS_DIR)/fcp_$$level/synth/fcp_$$level.v --module fcp_$$level \
	    | tee $(CROSSINGS_DIR)/held_resets/fcp_$${level}_synth.txt || exit 1; \
	  if [ -f $(BUILD)/signoff/fcp_$${level}_crossings/layout/final.v ]; then \
	    $(PYTHON) scripts/check_held_resets.py signoff/fcp_$${level}_crossings.toml \
	      $(BUILD)/signoff/fcp_$${level}_crossings/layout/final.v --module fcp_$$level \
	      | tee $(CROSSINGS_DIR)/held_resets/fcp_$${level}_layout.txt || exit 1; \
	  else echo "crossings: no sign-off netlist of fcp_$$level_crossings, so its ECO netlist was not checked"; exit 1; fi; \
	  if $(PYTHON) scripts/check_held_resets.py signoff/fcp_$${level}_crossings.toml \
	    $(REVISION2_DIR)/fcp_$$level/synth/fcp_$$level.v --module fcp_$$level \
	    > $(CROSSINGS_DIR)/held_resets/fcp_$${level}_revision2.txt; then \
	    echo "crossings: revision 2's fcp_$$level passed the held data check"; exit 1; fi; \
	  grep "^FAIL" $(CROSSINGS_DIR)/held_resets/fcp_$${level}_revision2.txt; \
	done

# TIE-OFF TABLES
# Each level's table of held flops' reset pins made constant is generated
# from release 2.3's final DEF and committed; this target writes it again
# and fails if it differs.
.PHONY: crossings-ties
crossings-ties: revision2-top
	@mkdir -p $(CROSSINGS_DIR)/ties
	for level in probe top; do \
	  $(PYTHON) scripts/crossings_ties.py signoff/fcp_$${level}_crossings.toml build/revision2/fcp_$$level/final.def \
	    --prefix mend_ --exclude eco/crossings/$${level}_logic.txt --out $(CROSSINGS_DIR)/ties/$${level}_ties.txt || exit 1; \
	  diff eco/crossings/$${level}_ties.txt $(CROSSINGS_DIR)/ties/$${level}_ties.txt \
	    || { echo "crossings: eco/crossings/$${level}_ties.txt differs from its generator's output"; exit 1; }; \
	done

# METAL-ONLY ECO
# The level's table moves pins of existing cells, spares among them, onto
# existing or new nets in release 2.3's final database. The result is the
# flow's variant crossings from its report step on, with its own DEF, GDS
# and, for the partition, its views. The top's variant reads the mended
# partition.
CROSSINGS_VARIANT := crossings
CROSSINGS_PROBE_VIEWS := $(CROSSINGS_DIR)/fcp_probe/views

crossings_libs = $(if $(filter top,$(1)),$(call top_VIEW_LIBS,$(2),$(CROSSINGS_PROBE_VIEWS)),$(call corner_libs,$(2)))

# $(call crossings_layout,LEVEL): the ECO, the report step and the GDS
define crossings_layout
	rm -rf $(call results,$(1),$(CROSSINGS_VARIANT)) $(call logs,$(1),$(CROSSINGS_VARIANT)) \
	  $(call reports,$(1),$(CROSSINGS_VARIANT))
	mkdir -p $(call results,$(1),$(CROSSINGS_VARIANT)) $(call logs,$(1),$(CROSSINGS_VARIANT)) \
	  $(call reports,$(1),$(CROSSINGS_VARIANT)) $(CROSSINGS_DIR)/$($(1)_DESIGN)
	ln -sfn $(BUILD)/$($(1)_DESIGN)/floorplan $(CROSSINGS_DIR)/$($(1)_DESIGN)/floorplan
	cat eco/crossings/$(1)_logic.txt eco/crossings/$(1)_ties.txt > $(CROSSINGS_DIR)/$($(1)_DESIGN)/table.txt
	cp $(call results,$(1),$(REVISION2_VARIANT))/6_1_fill.sdc $(call results,$(1),$(REVISION2_VARIANT))/6_final.sdc \
	  $(call results,$(1),$(CROSSINGS_VARIANT))/
	PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	FCP_FLOW_DIR=$(CURDIR)/flow FCP_SDC=$(abspath $($(1)_SDC)) \
	FCP_LIBS_SLOW="$(call crossings_libs,$(1),slow)" FCP_LIBS_TYP="$(call crossings_libs,$(1),typ)" \
	FCP_LIBS_FAST="$(call crossings_libs,$(1),fast)" \
	REPORTS_DIR=$(call reports,$(1),$(CROSSINGS_VARIANT)) FCP_ECO_NAME=crossings FCP_ECO_NET_PREFIX=mend_ \
	FCP_ECO_TABLE=$(CROSSINGS_DIR)/$($(1)_DESIGN)/table.txt \
	FCP_ROUTE_CALLS=$(REVISION2_ROUTE_CALLS) FCP_LAYER_RESERVE="$(REVISION2_LAYER_RESERVE_$(1))" \
	FCP_DB=$(call results,$(1),$(REVISION2_VARIANT))/6_final.odb FCP_OUT_DB=$(call results,$(1),$(CROSSINGS_VARIANT))/6_1_fill.odb \
	$(PLACER) -threads $(FLOW_THREADS) -exit flow/metal_eco.tcl > $(call logs,$(1),$(CROSSINGS_VARIANT))/6_0_crossings.log 2>&1 \
	  || { tail -20 $(call logs,$(1),$(CROSSINGS_VARIANT))/6_0_crossings.log; exit 1; }
	grep -h "^crossings\|violations\|DRT-0199" $(call logs,$(1),$(CROSSINGS_VARIANT))/6_0_crossings.log | tail -8
	$(call orfs,$(1),FCP_BUILD=$(CROSSINGS_DIR)/$($(1)_DESIGN) FLOW_VARIANT=$(CROSSINGS_VARIANT) do-6_report do-gds)
	$(call write_def,$(1),6_final.odb,../crossings/$($(1)_DESIGN)/final.def,$(CROSSINGS_VARIANT))
	cp $(call results,$(1),$(CROSSINGS_VARIANT))/6_final.gds $(CROSSINGS_DIR)/$($(1)_DESIGN)/final.gds
	cp $(call reports,$(1),$(CROSSINGS_VARIANT))/fcp_final.rpt $(CROSSINGS_DIR)/$($(1)_DESIGN)/
endef

.PHONY: crossings-probe run-crossings-probe crossings-views-probe run-crossings-views-probe
crossings-probe: revision2-probe
	$(call stage,crossings-probe,$(BUILD)/fcp_probe/stamps/crossings,\
	  $(BUILD)/fcp_probe/stamps/revision2 flow/metal_eco.tcl eco/crossings/probe_logic.txt eco/crossings/probe_ties.txt,$(FLOW_SEED) $(REVISION2_ROUTE_CALLS) $(REVISION2_LAYER_RESERVE_probe),run-crossings-probe)

run-crossings-probe:
	$(call crossings_layout,probe)

crossings-views-probe: crossings-probe
	$(call stage,crossings-views-probe,$(BUILD)/fcp_probe/stamps/crossings_views,\
	  $(BUILD)/fcp_probe/stamps/crossings flow/abstract.tcl scripts/spef_corners.py,slow typ fast,run-crossings-views-probe)

run-crossings-views-probe:
	$(call write_views,6_final,spef,$(CROSSINGS_VARIANT),$(CROSSINGS_PROBE_VIEWS))

.PHONY: crossings-top run-crossings-top
crossings-top: revision2-top crossings-views-probe
	$(call stage,crossings-top,$(BUILD)/fcp_top/stamps/crossings,\
	  $(BUILD)/fcp_top/stamps/revision2 $(BUILD)/fcp_probe/stamps/crossings_views flow/metal_eco.tcl \
	  eco/crossings/top_logic.txt eco/crossings/top_ties.txt,$(FLOW_SEED) $(REVISION2_ROUTE_CALLS) $(REVISION2_LAYER_RESERVE_top),run-crossings-top)

run-crossings-top:
	$(call crossings_layout,top)

.PHONY: crossings
crossings: crossings-top crossings-synth-probe crossings-synth-top

# HAND-OFF VIEWS
.PHONY: handoff-crossings
handoff-crossings: crossings-top
	$(call handoff_probe,$(CROSSINGS_DIR)/handoff,$(CROSSINGS_PROBE_VIEWS),$(CROSSINGS_DIR)/fcp_probe,$(CROSSINGS_VARIANT),$(abspath $(probe_SDC)))
	$(call handoff_top,$(CROSSINGS_DIR)/handoff,$(CROSSINGS_VARIANT),$(CROSSINGS_DIR)/fcp_top,$(CROSSINGS_PROBE_VIEWS),$(abspath $(top_SDC)))

# SPARES AND MASKS
# Against release 2.3's final DEF and GDS of each level. The spares in use
# are revision 2's and the mend's.
CROSSINGS_SPARES_USED_probe := $(shell echo $$(( $(REVISION2_SPARES_USED_probe) + $$(cat eco/crossings/probe_logic.txt eco/crossings/probe_ties.txt | grep -c '^spare_') )))
CROSSINGS_SPARES_USED_top := $(shell echo $$(( $(REVISION2_SPARES_USED_top) + $$(cat eco/crossings/top_logic.txt eco/crossings/top_ties.txt | grep -c '^spare_') )))

.PHONY: crossings-spares crossings-masks
crossings-spares: crossings-top
	$(MAKE) --no-print-directory spare-use-probe SPARE_BASE_DEF=build/revision2/fcp_probe/final.def \
	  SPARE_ECO_DEF=build/crossings/fcp_probe/final.def SPARE_USE_DIR=build/crossings/spares \
	  SPARE_USE_FLAGS="--expect-used $(CROSSINGS_SPARES_USED_probe)"
	$(MAKE) --no-print-directory spare-use-top SPARE_BASE_DEF=build/revision2/fcp_top/final.def \
	  SPARE_ECO_DEF=build/crossings/fcp_top/final.def SPARE_USE_DIR=build/crossings/spares \
	  SPARE_USE_FLAGS="--expect-used $(CROSSINGS_SPARES_USED_top)"

crossings-masks: crossings-top
	@mkdir -p build/crossings/masks
	$(MAKE) --no-print-directory gds-compare GDS_OLD=build/revision2/fcp_probe/final.gds \
	  GDS_NEW=build/crossings/fcp_probe/final.gds GDS_TOP=fcp_probe GDS_REPORT=build/crossings/masks/fcp_probe.txt
	$(MAKE) --no-print-directory gds-compare GDS_OLD=build/revision2/fcp_top/final.gds \
	  GDS_NEW=build/crossings/fcp_top/final.gds GDS_TOP=fcp_top GDS_REPORT=build/crossings/masks/fcp_top.txt

# RELEASE 2.2'S CHECKS ON THE MEND
CROSSINGS_SIGNOFF_probe := $(BUILD)/signoff/fcp_probe_crossings
CROSSINGS_SIGNOFF_top := $(BUILD)/signoff/fcp_top_crossings

.PHONY: crossings-targets crossings-scan-shift crossings-reset-x
crossings-targets:
	$(MAKE) --no-print-directory check-targets TARGETS_DIR=$(CROSSINGS_DIR)/targets \
	  PROBE_SIGNOFF=$(CROSSINGS_SIGNOFF_probe) TOP_SIGNOFF=$(CROSSINGS_SIGNOFF_top) \
	  TARGET_DEF_probe=$(CROSSINGS_DIR)/fcp_probe/final.def TARGET_DEF_top=$(CROSSINGS_DIR)/fcp_top/final.def \
	  TARGET_VIEWS_probe=$(CROSSINGS_PROBE_VIEWS)

crossings-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_DIR=$(CROSSINGS_DIR)/scan_shift \
	  SCAN_TOP_NETLIST=$(CROSSINGS_SIGNOFF_top)/layout/final.v SCAN_PROBE_NETLIST=$(CROSSINGS_SIGNOFF_probe)/layout/final.v \
	  SCAN_TOP_SPEF=$(CROSSINGS_SIGNOFF_top)/parasitics/$(SCAN_CORNER).spef \
	  SCAN_PROBE_SPEF=$(CROSSINGS_SIGNOFF_probe)/parasitics/$(SCAN_CORNER).spef

crossings-reset-x:
	$(MAKE) --no-print-directory xcheck-top XCHECK_DIR=$(CROSSINGS_DIR)/xcheck XCHECK_NETLIST_TARGETS= \
	  XCHECK_TOP_NETLIST=$(CROSSINGS_SIGNOFF_top)/layout/final.v XCHECK_PROBE_NETLIST=$(CROSSINGS_SIGNOFF_probe)/layout/final.v

# PICTURE
# The top's placement with the wires of the nets that the mend adds.
.PHONY: picture-crossings-top
picture-crossings-top: crossings-top
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(CROSSINGS_DIR)/fcp_top/final.def $(BUILD)/fcp_top/floorplan/floorplan.json \
	  doc/img/fcp_top_crossings.png --lef $(top_PICTURE_LEFS) --width 900 \
	  --spares $$(sed -n 's/^export FCP_SPARE_REACH = //p' flow/platform.mk) --nets 'mend_.*' \
	  > $(CROSSINGS_DIR)/picture.log 2>&1 || { cat $(CROSSINGS_DIR)/picture.log; exit 1; }
	grep "^picture" $(CROSSINGS_DIR)/picture.log
