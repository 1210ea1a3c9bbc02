# Physical design of both levels: synthesis, floorplan, placement and the
# partition's abstract. Each stage keeps a stamp with the hash of its inputs'
# contents and of its settings, and is run again only when that hash changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SYNTHESIZER := gatesyn
PLACER := /usr/local/bin/laypnr
EQUIVALENCE_CHECKER := eqcheck
PYTHON ?= python3

FLOW_THREADS := 8
FLOW_SEED := 1
BUILD := $(CURDIR)/build

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOOL_VERSIONS = $$($(SYNTHESIZER) --version; $(PLACER) -version 2>&1 | tail -1)

# LEVELS
probe_DESIGN := fcp_probe
probe_SOURCES = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/probe/*.sv))
probe_BLACKBOXES :=
probe_PARAMS :=
probe_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
probe_SDC ?= constraints/fcp_probe.sdc

MAC_COLUMNS ?= 5
top_DESIGN := fcp_top
top_SOURCES = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/probe/fcp_probe.sv
top_BLACKBOXES := fcp_probe
top_PARAMS = MAC_COLUMNS=$(MAC_COLUMNS)
top_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
top_SDC ?= constraints/fcp_top.sdc
top_SYNTH_DIR = $(if $(filter 5,$(MAC_COLUMNS)),synth,synth_c$(MAC_COLUMNS))

# Cells that synthesis must leave alone: the platform's own bars, the scan
# twins (the floorplan puts them in), delay cells, tristates and antennas.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# $(call stage,TITLE,STAMP,INPUT FILES,SETTINGS,TARGET): runs make TARGET
# unless the stamp holds the hash of the inputs and settings already. Rules
# made by $(eval) must call it as $$(call stage,...), so that it expands once,
# when the recipe runs.
define stage
	@mkdir -p $(dir $(2))
	@hash=$$({ printf '%s\n' "$(4)" "$(TOOL_VERSIONS)"; sha256sum $(3); } | sha256sum | cut -c1-64); \
	if [ "$$(cat $(2) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(2) && $(MAKE) --no-print-directory $(5) && echo "$$hash" > $(2); \
	fi
endef

# $(call orfs,LEVEL,STEPS): steps of the flow's own Makefile for one level
orfs = unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL; \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$($(1)_DESIGN)/orfs \
  FCP_BUILD=$(BUILD)/$($(1)_DESIGN) FCP_SDC=$(abspath $($(1)_SDC)) \
  OPENROAD_EXE=$(PLACER) NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) $(2)

results = $(BUILD)/$($(1)_DESIGN)/orfs/results/ihp-sg13g2/$($(1)_DESIGN)/base
logs = $(BUILD)/$($(1)_DESIGN)/orfs/logs/ihp-sg13g2/$($(1)_DESIGN)/base
reports = $(BUILD)/$($(1)_DESIGN)/orfs/reports/ihp-sg13g2/$($(1)_DESIGN)/base

# $(call write_def,LEVEL,ODB,DEF)
write_def = FCP_DB=$(call results,$(1))/$(2) FCP_DEF=$(BUILD)/$($(1)_DESIGN)/$(3) \
  $(PLACER) -exit flow/write_def.tcl > $(BUILD)/$($(1)_DESIGN)/$(basename $(3)).log 2>&1

FLOORPLAN_INPUTS = $(if $(filter top,$(1)),$(BUILD)/fcp_probe/stamps/abstract) \
  flow/floorplan.py flow/platform.mk flow/$(1)/config.mk flow/outline.tcl flow/pins.tcl \
  flow/macros.tcl flow/scan_swap.tcl flow/$(1)/pdn.tcl $($(1)_SDC)
GPLACE_INPUTS = flow/hooks/derate.tcl flow/hooks/timing_report.tcl \
  flow/hooks/post_global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
PLACE_INPUTS = flow/hooks/derate.tcl flow/hooks/timing_report.tcl flow/hooks/post_detail_place.tcl \
  flow/checks.tcl

define level_rules
# SYNTHESIS
.PHONY: synth-$(1) run-synth-$(1)
synth-$(1):
	$$(call stage,synth-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/$$($(1)_SYNTH_DIR),\
	  tools/synth.tcl $$($(1)_SOURCES) $$($(1)_SDC) $$($(1)_LIBS),\
	  $$($(1)_PARAMS) $($(1)_BLACKBOXES) $(SYNTH_DONT_USE) $(FLOW_THREADS),run-synth-$(1))

$(1)_SYNTH_DIR ?= synth
$(1)_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
$(1)_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$($(1)_MACROS),$(SRAM_DIR)/lef/$(m).lef)

run-synth-$(1):
	mkdir -p $(BUILD)/$($(1)_DESIGN)/$$($(1)_SYNTH_DIR)
	SYNTH_TOP=$($(1)_DESIGN) SYNTH_OUT_DIR=$(BUILD)/$($(1)_DESIGN)/$$($(1)_SYNTH_DIR) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SOURCES="$$($(1)_SOURCES)" \
	SYNTH_PARAMS="$$($(1)_PARAMS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=$$(abspath $$($(1)_SDC)) SYNTH_SDC_DIRS=/opt/signoff \
	$(SYNTHESIZER) tools/synth.tcl > $(BUILD)/$($(1)_DESIGN)/$$($(1)_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$($(1)_DESIGN)/$$($(1)_SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/$($(1)_DESIGN)/$$($(1)_SYNTH_DIR)/synth.log

# FLOORPLAN
.PHONY: floorplan-$(1) run-floorplan-$(1)
floorplan-$(1): synth-$(1)
	$$(call stage,floorplan-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/floorplan,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/synth $(call FLOORPLAN_INPUTS,$(1)),\
	  $(FLOW_SEED),run-floorplan-$(1))

run-floorplan-$(1):
	$(PYTHON) flow/floorplan.py $(1) $(BUILD)/$($(1)_DESIGN)/floorplan
	rm -rf $(BUILD)/$($(1)_DESIGN)/orfs
	$(call orfs,$(1),do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$(call write_def,$(1),2_floorplan.odb,floorplan.def)

# GLOBAL PLACEMENT
.PHONY: gplace-$(1) run-gplace-$(1)
gplace-$(1): floorplan-$(1)
	$$(call stage,gplace-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/gplace,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/floorplan $(GPLACE_INPUTS),$(FLOW_SEED),run-gplace-$(1))

run-gplace-$(1):
	$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call write_def,$(1),3_3_place_gp.odb,global_placed.def)

# DETAILED PLACEMENT
.PHONY: place-$(1) run-place-$(1)
place-$(1): gplace-$(1)
	$$(call stage,place-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/place,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/gplace $(PLACE_INPUTS),$(FLOW_SEED),run-place-$(1))

run-place-$(1):
	$(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call write_def,$(1),3_place.odb,placed.def)
	mkdir -p $(BUILD)/$($(1)_DESIGN)/reports
	cp $(call reports,$(1))/fcp_*.rpt $(BUILD)/$($(1)_DESIGN)/reports/
	sed -n '1,8p' $(BUILD)/$($(1)_DESIGN)/reports/fcp_detail_place.rpt
endef

$(foreach level,probe top,$(eval $(call level_rules,$(level))))

# The top places four copies of the partition's abstract.
floorplan-top: abstract-probe

# The top's synthesis at the other MAC column counts, for the size plan
.PHONY: synth-top-sweep
synth-top-sweep:
	$(MAKE) --no-print-directory synth-top MAC_COLUMNS=6
	$(MAKE) --no-print-directory synth-top MAC_COLUMNS=7

# CI
# The partition through global placement, held to its own reports and logs
.PHONY: ci-flow
ci-flow: gplace-probe
	$(PYTHON) tools/check_flow.py $(call logs,probe) $(call reports,probe)

# EQUIVALENCE
# The partition's netlist after global placement against its RTL. eqcheck
# refuses paths through a link and inputs beside its job file, so the job
# runs in the real folder behind the build link, with its inputs in inputs/.
EQUIV_THREADS := 4
EQUIV_DIR := $(BUILD)/fcp_probe/equiv
EQUIV_FAULT_DIR := $(BUILD)/fcp_probe/equiv_fault

.PHONY: equiv-probe test-equiv-fault
equiv-probe: gplace-probe
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	FCP_DB=$(call results,probe)/3_3_place_gp.odb FCP_NETLIST=$(EQUIV_DIR)/global_placed.v \
	FCP_CHECK_NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	$(PLACER) -exit flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	$(SYNTHESIZER) ref --top fcp_probe $(addprefix --lib ,$(probe_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/inputs/ref.v --findings $(EQUIV_DIR)/ref_findings.txt \
	  $(probe_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(probe_LIBS) $(EQUIV_DIR)/inputs/
	cp -r $(BUILD)/fcp_probe/synth/stages $(EQUIV_DIR)/inputs/stages
	sed 's/@THREADS@/$(EQUIV_THREADS)/' tools/equiv_probe.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	grep -h Verdict $(EQUIV_DIR)/run.log

# The same job on a copy of the netlist with its first and2 made an or2.
# Only a verdict of not equivalent (exit 1) passes. Exit 2 is no answer,
# and 3 to 5 mean that an input was refused or the tool failed.
test-equiv-fault: equiv-probe
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)
	cp -r $(EQUIV_DIR)/inputs $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/
	sed -i '0,/^ sg13g2_and2_1 /s// sg13g2_or2_1 /' $(EQUIV_FAULT_DIR)/inputs/netlist.v
	diff $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_FAULT_DIR)/inputs/netlist.v > $(EQUIV_FAULT_DIR)/fault.diff; \
	test "$$(grep -c '^> ' $(EQUIV_FAULT_DIR)/fault.diff)" = 1 \
	  || { echo "test-equiv-fault: the netlist has no and2 to change"; exit 1; }
	sed -n 's/^> */changed: /p' $(EQUIV_FAULT_DIR)/fault.diff
	cd "$$(readlink -f $(EQUIV_FAULT_DIR))" && { $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1; status=$$?; }; \
	grep -h Verdict $(EQUIV_FAULT_DIR)/run.log; \
	case "$$status" in \
	  1) echo "test-equiv-fault: the faulty netlist was refused";; \
	  0) echo "test-equiv-fault: the faulty netlist passed"; exit 1;; \
	  *) echo "test-equiv-fault: no verdict (exit $$status)"; exit 1;; \
	esac

# PARTITION ABSTRACT
# The LEF and one timing view a corner, from the placed database. The SDC
# loses its set_driving_cell lines, which name the slow library and would
# put the slow driver into every corner's input arcs.
CORNER_LIBS_slow := sg13g2_stdcell_slow_1p08V_125C:slow_1p08V_125C
CORNER_LIBS_typ := sg13g2_stdcell_typ_1p20V_25C:typ_1p20V_25C
CORNER_LIBS_fast := sg13g2_stdcell_fast_1p32V_m40C:fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/$(word 1,$(subst :, ,$(CORNER_LIBS_$(1)))).lib \
  $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lib/$(m)_$(word 2,$(subst :, ,$(CORNER_LIBS_$(1)))).lib)
PROBE_VIEWS := $(BUILD)/fcp_probe/views

.PHONY: abstract-probe run-abstract-probe
abstract-probe: place-probe
	$(call stage,abstract-probe,$(BUILD)/fcp_probe/stamps/abstract,\
	  $(BUILD)/fcp_probe/stamps/place flow/abstract.tcl,slow typ fast,run-abstract-probe)

run-abstract-probe:
	mkdir -p $(PROBE_VIEWS)
	grep -v set_driving_cell $(call results,probe)/3_place.sdc > $(PROBE_VIEWS)/abstract.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call corner_libs,slow)";; typ) libs="$(call corner_libs,typ)";; \
	    fast) libs="$(call corner_libs,fast)";; esac; \
	  FCP_CORNER=$$corner FCP_LIBS="$$libs" FCP_DB=$(call results,probe)/3_place.odb \
	  FCP_ABSTRACT_SDC=$(PROBE_VIEWS)/abstract.sdc FCP_VIEWS=$(PROBE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACER) -exit flow/abstract.tcl > $(PROBE_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(PROBE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	ls -l $(PROBE_VIEWS)

# PICTURES
# KLayout draws them, because openroad's save_image wrote no file under an
# offscreen display here (GUI-0078).
probe_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lef/$(m).lef)
top_PICTURE_LEFS = $(probe_PICTURE_LEFS) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
  $(PROBE_VIEWS)/fcp_probe.lef

probe_PICTURE_WIDTH := 500
top_PICTURE_WIDTH := 1400

.PHONY: picture-probe picture-top
picture-probe picture-top: picture-%: place-%
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$($*_DESIGN)/placed.def $(BUILD)/$($*_DESIGN)/floorplan/floorplan.json \
	  doc/img/$($*_DESIGN)_placed.png --lef $($*_PICTURE_LEFS) --width $($*_PICTURE_WIDTH) \
	  > $(BUILD)/$($*_DESIGN)/picture.log 2>&1
