# Physical design of both levels: synthesis, floorplan, placement, clock
# tree, routing, the final DEF and GDS, and the partition's views. Each
# stage keeps a stamp with the hash of its inputs' contents and of its
# settings, and is run again only when that hash changes.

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
	@hash=$$({ printf '%s\n' "$(4)" "$(TOOL_VERSIONS)"; sha256sum $(3) | cut -c1-64; } | sha256sum | cut -c1-64); \
	if [ "$$(cat $(2) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(2) && $(MAKE) --no-print-directory $(5) && echo "$$hash" > $(2); \
	fi
endef

# The placer's hold repair also pads ends that already meet its margin
# unless told otherwise; every hold repair of both levels keeps to the ends
# under it.
HOLD_ARGS := -hold_missed_only

# $(call orfs,LEVEL,STEPS): steps of the flow's own Makefile for one level
orfs = unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL; \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$($(1)_DESIGN)/orfs \
  FCP_BUILD=$(BUILD)/$($(1)_DESIGN) FCP_SDC=$(abspath $($(1)_SDC)) \
  FCP_HOLD_ARGS="$(HOLD_ARGS)" \
  OPENROAD_EXE=$(PLACER) NUM_CORES=$(FLOW_THREADS) OR_SEED=$(FLOW_SEED) $(2)

results = $(BUILD)/$($(1)_DESIGN)/orfs/results/ihp-sg13g2/$($(1)_DESIGN)/$(or $(2),base)
logs = $(BUILD)/$($(1)_DESIGN)/orfs/logs/ihp-sg13g2/$($(1)_DESIGN)/$(or $(2),base)
reports = $(BUILD)/$($(1)_DESIGN)/orfs/reports/ihp-sg13g2/$($(1)_DESIGN)/$(or $(2),base)

# Each level's final database is that of its routed ECO, a variant of the
# flow of its own.
probe_FINAL_VARIANT := eco
probe_FINAL_FROM := eco
top_FINAL_VARIANT := eco
top_FINAL_FROM := eco

# $(call write_def,LEVEL,ODB,DEF[,VARIANT])
write_def = FCP_DB=$(call results,$(1),$(4))/$(2) FCP_DEF=$(BUILD)/$($(1)_DESIGN)/$(3) \
  $(PLACER) -exit flow/write_def.tcl > $(BUILD)/$($(1)_DESIGN)/$(basename $(3)).log 2>&1

FLOORPLAN_INPUTS = $(if $(filter top,$(1)),$(BUILD)/fcp_probe/stamps/abstract $(BUILD)/fcp_probe/stamps/views) \
  flow/floorplan.py flow/platform.mk flow/$(1)/config.mk flow/outline.tcl flow/pins.tcl \
  flow/macros.tcl flow/scan_swap.tcl flow/hooks/pre_floorplan.tcl flow/$(1)/pdn.tcl $($(1)_SDC)
GPLACE_INPUTS = flow/hooks/derate.tcl flow/hooks/timing_report.tcl \
  flow/hooks/post_global_place.tcl flow/scan_stitch.tcl flow/checks.tcl \
  flow/ties.tcl flow/spares.tcl flow/spare_places.py
PLACE_INPUTS = flow/hooks/derate.tcl flow/hooks/timing_report.tcl flow/hooks/post_detail_place.tcl \
  flow/checks.tcl
CTS_INPUTS = flow/hooks/derate.tcl flow/hooks/post_cts.tcl flow/hooks/stage_report.tcl flow/hooks/hold_args.tcl $($(1)_SDC) \
  flow/$(1)/post_cts.tcl $(if $(filter top,$(1)),flow/top/pre_cts.tcl flow/top/reset_trunk.tcl flow/top/clock_trunk.tcl \
  flow/top/gate_trees.tcl flow/top/clock_balance.tcl flow/scenes.tcl)
GROUTE_INPUTS = flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl flow/hooks/stage_report.tcl \
  flow/hooks/hold_args.tcl \
  $(if $(filter top,$(1)),flow/top/pre_global_route.tcl)
ROUTE_INPUTS = flow/hooks/pre_detail_route.tcl
FINAL_INPUTS = flow/hooks/post_final_report.tcl flow/hooks/stage_report.tcl flow/write_def.tcl \
  $(if $(filter top,$(1)),$(BUILD)/fcp_probe/final.gds)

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

# CLOCK TREE
.PHONY: cts-$(1) run-cts-$(1)
cts-$(1): place-$(1)
	$$(call stage,cts-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/cts,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/place $(call CTS_INPUTS,$(1)),$(FLOW_SEED) $(HOLD_ARGS),run-cts-$(1))

run-cts-$(1):
	$(call orfs,$(1),do-4_1_cts do-4_cts)
	cp $(call reports,$(1))/fcp_cts.rpt $(BUILD)/$($(1)_DESIGN)/reports/
	sed -n '/^stage/,/^Startpoint/p' $(BUILD)/$($(1)_DESIGN)/reports/fcp_cts.rpt | grep -v Startpoint

# GLOBAL ROUTE
.PHONY: groute-$(1) run-groute-$(1)
groute-$(1): cts-$(1)
	$$(call stage,groute-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/groute,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/cts $(call GROUTE_INPUTS,$(1)),$(FLOW_SEED) $(HOLD_ARGS),run-groute-$(1))

run-groute-$(1):
	$(call orfs,$(1),do-5_1_grt)
	cp $(call reports,$(1))/fcp_global_route.rpt $(BUILD)/$($(1)_DESIGN)/reports/
	grep -h "GRT-0096\|GRT-0012\|Total\|overflow" $(call logs,$(1))/5_1_grt.log | tail -8
	sed -n '/^stage/,/^Startpoint/p' $(BUILD)/$($(1)_DESIGN)/reports/fcp_global_route.rpt | grep -v Startpoint

# DETAILED ROUTE
.PHONY: route-$(1) run-route-$(1)
route-$(1): groute-$(1)
	$$(call stage,route-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/route,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/groute $(ROUTE_INPUTS),$(FLOW_SEED),run-route-$(1))

# Detailed routing starts only from a global route with no overflow.
run-route-$(1):
	$(PYTHON) tools/check_flow.py --global-route $(call logs,$(1))/5_1_grt.log
	$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	grep -h "violations\|DRT-0199" $(call logs,$(1))/5_2_route.log | tail -4

# FINAL DATABASE, DEF AND GDS
# The DEF for sign-off is written from the final database by the place and
# route tool. The GDS is the flow's KLayout merge of the same database.
.PHONY: final-$(1) run-final-$(1)
final-$(1): $($(1)_FINAL_FROM)-$(1)
	$$(call stage,final-$(1),$(BUILD)/$($(1)_DESIGN)/stamps/final,\
	  $(BUILD)/$($(1)_DESIGN)/stamps/$($(1)_FINAL_FROM) $(call FINAL_INPUTS,$(1)),$(FLOW_SEED),run-final-$(1))

run-final-$(1):
	$(call orfs,$(1),FLOW_VARIANT=$($(1)_FINAL_VARIANT) do-finish do-gds)
	$(call write_def,$(1),6_final.odb,final.def,$($(1)_FINAL_VARIANT))
	cp $(call results,$(1),$($(1)_FINAL_VARIANT))/6_final.gds $(BUILD)/$($(1)_DESIGN)/final.gds
	cp $(call reports,$(1),$($(1)_FINAL_VARIANT))/fcp_final.rpt $(BUILD)/$($(1)_DESIGN)/reports/
	sed -n '/^stage/,/^Startpoint/p' $(BUILD)/$($(1)_DESIGN)/reports/fcp_final.rpt | grep -v Startpoint
endef

$(foreach level,probe top,$(eval $(call level_rules,$(level))))

# TOP ECO
# The last hold, removal and input-buffer misses of the routed top, and the
# lag of the partitions' clk_adc pins, are mended on the routed database by
# flow/top/eco.tcl in every mode and corner at once. Its database starts
# the flow's variant eco at the fill step, with the route's constraints.
ECO_HOLD_MARGIN := 0.04
ECO_SETUP_MARGIN := 0.3
# The top's setup margin is that of the flow's own repair: sign-off read
# the bridge's response path 0.6 ns below the flow's figure (run 032).
TOP_ECO_SETUP_MARGIN := 0.7
ECO_RESULTS = $(call results,top,eco)

# PARTITION ECO
# The test modes' hold with the clock-pin window, which the flow's repair
# before routing does not see, is repaired on the routed partition by
# flow/probe/eco.tcl in every mode and corner at once.
PROBE_ECO_RESULTS = $(call results,probe,eco)

.PHONY: eco-probe run-eco-probe
eco-probe: route-probe
	$(call stage,eco-probe,$(BUILD)/fcp_probe/stamps/eco,\
	  $(BUILD)/fcp_probe/stamps/route flow/probe/eco.tcl flow/scenes.tcl $(probe_SDC),$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(HOLD_ARGS) $(FLOW_THREADS),run-eco-probe)

run-eco-probe:
	rm -rf $(PROBE_ECO_RESULTS) $(call logs,probe,eco) $(call reports,probe,eco)
	mkdir -p $(PROBE_ECO_RESULTS) $(call logs,probe,eco) $(call reports,probe,eco)
	cp $(call results,probe)/5_route.sdc $(PROBE_ECO_RESULTS)/5_route.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FCP_SDC=$(abspath $(probe_SDC)) FCP_FLOW_DIR=$(CURDIR)/flow \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORTS_DIR=$(call reports,probe,eco) \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/platform.mk)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	FCP_HOLD_ARGS="$(HOLD_ARGS)" FCP_DB=$(call results,probe)/5_route.odb FCP_ECO_DB=$(PROBE_ECO_RESULTS)/5_route.odb \
	$(PLACER) -threads $(FLOW_THREADS) -exit flow/probe/eco.tcl > $(call logs,probe,eco)/5_4_eco.log 2>&1 \
	  || { tail -20 $(call logs,probe,eco)/5_4_eco.log; exit 1; }
	grep -h "^eco" $(call logs,probe,eco)/5_4_eco.log

.PHONY: eco-top run-eco-top
eco-top: route-top
	$(call stage,eco-top,$(BUILD)/fcp_top/stamps/eco,\
	  $(BUILD)/fcp_top/stamps/route flow/top/eco.tcl flow/top/clock_balance.tcl flow/scenes.tcl $(top_SDC),$(ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(HOLD_ARGS) $(FLOW_THREADS),run-eco-top)

run-eco-top:
	rm -rf $(ECO_RESULTS) $(call logs,top,eco) $(call reports,top,eco)
	mkdir -p $(ECO_RESULTS) $(call logs,top,eco) $(call reports,top,eco)
	cp $(call results,top)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FCP_VIEWS=$(PROBE_VIEWS) FCP_SDC=$(abspath $(top_SDC)) \
	FCP_LEVEL_DIR=$(CURDIR)/flow/top FCP_FLOW_DIR=$(CURDIR)/flow \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORTS_DIR=$(call reports,top,eco) \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/platform.mk)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	FCP_HOLD_ARGS="$(HOLD_ARGS)" FCP_DB=$(call results,top)/5_route.odb FCP_ECO_DB=$(ECO_RESULTS)/5_route.odb \
	$(PLACER) -threads $(FLOW_THREADS) -exit flow/top/eco.tcl > $(call logs,top,eco)/5_4_eco.log 2>&1 \
	  || { tail -20 $(call logs,top,eco)/5_4_eco.log; exit 1; }
	grep -h "^eco" $(call logs,top,eco)/5_4_eco.log

# The top places four copies of the partition, with the routed partition's
# views and GDS.
floorplan-top: views-probe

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

# ROUTED EQUIVALENCE
# Each level's final netlist against its RTL, with the hints of its own
# synthesis: the partition's routed database, and the top's ECO database
# with the four partitions as boxes compared at their pins. The top's copy
# has the partitions' scan inputs tied low again (flow/write_netlist.tcl).
# test-equiv-top-fault makes the buffer that drives coef_data[0] in the
# top's copy an inverter and passes only on a counterexample.
EQUIV_ROUTED_DIR := $(BUILD)/equiv_routed

# $(call equiv_routed,LEVEL,DB,SETTINGS)
define equiv_routed
	rm -rf $(EQUIV_ROUTED_DIR)/$(1)
	mkdir -p $(EQUIV_ROUTED_DIR)/$(1)/inputs
	FCP_DB=$(2) FCP_NETLIST=$(EQUIV_ROUTED_DIR)/$(1)/final.v FCP_CHECK_NETLIST=$(EQUIV_ROUTED_DIR)/$(1)/inputs/netlist.v $(3) \
	$(PLACER) -exit flow/write_netlist.tcl > $(EQUIV_ROUTED_DIR)/$(1)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_ROUTED_DIR)/$(1)/write_netlist.log; exit 1; }
	$(SYNTHESIZER) ref --top $($(1)_DESIGN) $(addprefix --lib ,$($(1)_LIBS)) --remove-port scan_out \
	  $(addprefix --blackbox ,$($(1)_BLACKBOXES)) --threads $(EQUIV_THREADS) -o $(EQUIV_ROUTED_DIR)/$(1)/inputs/ref.v \
	  --findings $(EQUIV_ROUTED_DIR)/$(1)/ref_findings.txt $($(1)_SOURCES) > $(EQUIV_ROUTED_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_ROUTED_DIR)/$(1)/ref.log; exit 1; }
	cp $($(1)_LIBS) $(EQUIV_ROUTED_DIR)/$(1)/inputs/
	cp -r $(BUILD)/$($(1)_DESIGN)/synth/stages $(EQUIV_ROUTED_DIR)/$(1)/inputs/stages
	sed 's/@THREADS@/$(EQUIV_THREADS)/' tools/equiv_$(1).yaml > $(EQUIV_ROUTED_DIR)/$(1)/job.yaml
	cd "$$(readlink -f $(EQUIV_ROUTED_DIR)/$(1))" && $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	grep -h Verdict $(EQUIV_ROUTED_DIR)/$(1)/run.log | tail -1
endef

.PHONY: equiv-routed equiv-routed-probe equiv-routed-top test-equiv-top-fault
equiv-routed: equiv-routed-probe equiv-routed-top

equiv-routed-probe: final-probe
	$(call equiv_routed,probe,$(call results,probe,$(probe_FINAL_VARIANT))/6_final.odb)

equiv-routed-top: final-top
	$(call equiv_routed,top,$(call results,top,eco)/6_final.odb,FCP_TIE_BLOCK_SCAN=1)

# The top's copy with the output buffer of coef_data[0] made an inverter
# must be refused with a counterexample. The fault lies behind the output
# register, so every register keeps its partner and the port differs in the
# first frame. An and2 inside the logic, as in the partition's test, ends
# here with exit 2 (no relation between the registers found), also with
# rst_adc_n and rst_apb_n named as the reset. The buffer is found by the
# port it drives, since the router renames its cells in every layout, and
# the test stops if that finds anything but one buffer. Only exit 1 passes.
EQUIV_FAULT_CASES := tests/cases/equiv_fault
EQUIV_FAULT_CASES_DIR := $(EQUIV_ROUTED_DIR)/fault_cases

# $(call insert_top_fault,NETLIST,FAULTY_NETLIST,DIFF)
insert_top_fault = sed '/^ sg13g2_buf_[0-9]* [^ ]* (\.A([^)]*),$$/{N;s/^ sg13g2_buf_\([0-9]*\)\( [^ ]* (\.A([^)]*),\n *\)\.X(coef_data\[0\]));$$/ sg13g2_inv_\1\2.Y(coef_data[0]));/}' \
  $(1) > $(2); diff $(1) $(2) > $(3); \
  test "$$(grep -c '^> ' $(3))" = 2 && grep -q '^> *\.Y(coef_data\[0\]));$$' $(3)

.PHONY: test-equiv-top-fault-target
test-equiv-top-fault-target:
	rm -rf $(EQUIV_FAULT_CASES_DIR)
	mkdir -p $(EQUIV_FAULT_CASES_DIR)
	$(call insert_top_fault,$(EQUIV_FAULT_CASES)/buffered.v,$(EQUIV_FAULT_CASES_DIR)/buffered.v,$(EQUIV_FAULT_CASES_DIR)/buffered.diff) \
	  || { echo "test-equiv-top-fault-target: the buffer of coef_data[0] was not changed"; exit 1; }
	grep -q '^> *sg13g2_inv_2 output1821 ' $(EQUIV_FAULT_CASES_DIR)/buffered.diff \
	  || { echo "test-equiv-top-fault-target: the inverter does not keep the buffer's drive"; exit 1; }
	@if $(call insert_top_fault,$(EQUIV_FAULT_CASES)/unbuffered.v,$(EQUIV_FAULT_CASES_DIR)/unbuffered.v,$(EQUIV_FAULT_CASES_DIR)/unbuffered.diff); then \
	  echo "test-equiv-top-fault-target: a fault was placed where no buffer drives coef_data[0]"; exit 1; \
	else echo "test-equiv-top-fault-target: a netlist without the buffer was refused"; fi

test-equiv-top-fault: equiv-routed-top test-equiv-top-fault-target
	rm -rf $(EQUIV_ROUTED_DIR)/top_fault
	mkdir -p $(EQUIV_ROUTED_DIR)/top_fault
	cp -r $(EQUIV_ROUTED_DIR)/top/inputs $(EQUIV_ROUTED_DIR)/top/job.yaml $(EQUIV_ROUTED_DIR)/top_fault/
	$(call insert_top_fault,$(EQUIV_ROUTED_DIR)/top/inputs/netlist.v,$(EQUIV_ROUTED_DIR)/top_fault/inputs/netlist.v,$(EQUIV_ROUTED_DIR)/top_fault/fault.diff) \
	  || { echo "test-equiv-top-fault: no buffer drives coef_data[0] to change"; exit 1; }
	sed -n 's/^> */changed: /p' $(EQUIV_ROUTED_DIR)/top_fault/fault.diff
	cd "$$(readlink -f $(EQUIV_ROUTED_DIR)/top_fault)" && { $(EQUIVALENCE_CHECKER) --config job.yaml > run.log 2>&1; status=$$?; }; \
	grep -h -e 'Found difference for PO' -e Verdict $(EQUIV_ROUTED_DIR)/top_fault/run.log; \
	case "$$status" in \
	  1) echo "test-equiv-top-fault: the faulty netlist was refused with a counterexample";; \
	  0) echo "test-equiv-top-fault: the faulty netlist passed"; exit 1;; \
	  *) echo "test-equiv-top-fault: no verdict (exit $$status)"; exit 1;; \
	esac

# PARTITION ABSTRACT
# The LEF and one timing view a corner, from the placed database. The SDC
# loses its set_driving_cell lines, which name the slow library and would
# put the slow driver into every corner's input arcs. A clock port's driver
# would also be counted into every arc of the view.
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
	$(call write_views,3_place)

# The same views from the routed partition, on the final database and its
# extracted parasitics. They replace the placed ones, which the top's
# floorplan may start from, so this stage runs after the abstract.
.PHONY: views-probe run-views-probe
views-probe: final-probe abstract-probe
	$(call stage,views-probe,$(BUILD)/fcp_probe/stamps/views,\
	  $(BUILD)/fcp_probe/stamps/final $(BUILD)/fcp_probe/stamps/abstract flow/abstract.tcl \
	  scripts/spef_corners.py,slow typ fast,run-views-probe)

run-views-probe:
	$(call write_views,6_final,spef,$(probe_FINAL_VARIANT))

# $(call write_views,STAGE[,spef[,VARIANT,VIEWS]]): LEF and timing views
# from the flow's database and constraints of STAGE, one session a corner,
# each on its extraction corner's parasitics when spef is given. VARIANT
# and VIEWS default to the flow's base variant and the partition's views.
define write_views
	mkdir -p $(or $(4),$(PROBE_VIEWS))
	$(if $(2),$(PYTHON) scripts/spef_corners.py $(call results,probe,$(3))/6_final.spef $(or $(4),$(PROBE_VIEWS))/fcp_probe)
	grep -v set_driving_cell $(call results,probe,$(3))/$(1).sdc > $(or $(4),$(PROBE_VIEWS))/abstract.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call corner_libs,slow)"; rc=rcmax;; typ) libs="$(call corner_libs,typ)"; rc=rctyp;; \
	    fast) libs="$(call corner_libs,fast)"; rc=rcmin;; esac; \
	  FCP_CORNER=$$corner FCP_LIBS="$$libs" FCP_DB=$(call results,probe,$(3))/$(1).odb \
	  $(if $(2),FCP_SPEF=$(or $(4),$(PROBE_VIEWS))/fcp_probe_$$rc.spef) \
	  FCP_ABSTRACT_SDC=$(or $(4),$(PROBE_VIEWS))/abstract.sdc FCP_VIEWS=$(or $(4),$(PROBE_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACER) -exit flow/abstract.tcl > $(or $(4),$(PROBE_VIEWS))/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(or $(4),$(PROBE_VIEWS))/abstract_$$corner.log; exit 1; }; \
	done
	echo "views from $(1)$(if $(3), of $(3))" > $(or $(4),$(PROBE_VIEWS))/source.txt
	ls -l $(or $(4),$(PROBE_VIEWS))
endef

# HAND-OFF VIEWS
# build/handoff/LEVEL/ holds what chip integration takes from each level:
# the GDS, the LEF, a timing view a corner, the routed netlist, the
# parasitics of the three extraction corners, the constraints of each mode
# with the port budgets resolved on the routed tree, and the pin order. The
# top's timing views and LEF are written like the partition's, one session
# a corner on that corner's parasitics.
HANDOFF := $(BUILD)/handoff
# Every mode's constraints are written once a corner, each with that
# corner's clock-pin window, on that corner's libraries and parasitics.
HANDOFF_MODES := func_slow func_typ func_fast shift_slow shift_typ shift_fast capture_slow capture_typ capture_fast
top_VIEW_LIBS = $(call corner_libs,$(1)) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(word 2,$(subst :, ,$(CORNER_LIBS_$(1)))).lib \
  $(or $(2),$(PROBE_VIEWS))/fcp_probe_$(1).lib
probe_CLOCKS := clk_core clk_adc
top_CLOCKS := clk_core clk_link clk_adc clk_apb

.PHONY: handoff handoff-probe handoff-top
handoff: handoff-probe handoff-top

handoff-probe: views-probe
	$(call handoff_probe,$(HANDOFF),$(PROBE_VIEWS),$(BUILD)/fcp_probe,$(probe_FINAL_VARIANT),$(abspath $(probe_SDC)))

handoff-top: final-top handoff-probe
	$(call handoff_top,$(HANDOFF),eco,$(BUILD)/fcp_top,$(PROBE_VIEWS),$(abspath $(top_SDC)))

# $(call handoff_probe,OUT,VIEWS,FINAL DIR,VARIANT,SDC): the partition's
# views, GDS and the rest of its level, from the flow's VARIANT and the
# final DEF and GDS in FINAL DIR
define handoff_probe
	rm -rf $(1)/fcp_probe
	mkdir -p $(1)/fcp_probe
	cp $(3)/final.gds $(1)/fcp_probe/fcp_probe.gds
	cp $(2)/fcp_probe.lef $(2)/fcp_probe_slow.lib $(2)/fcp_probe_typ.lib \
	  $(2)/fcp_probe_fast.lib $(2)/fcp_probe_rcmax.spef $(2)/fcp_probe_rctyp.spef \
	  $(2)/fcp_probe_rcmin.spef $(1)/fcp_probe/
	$(call handoff_level,probe,$(4),$(call corner_libs,slow),$(1),$(5),$(3)/final.def,$(call corner_libs,typ),$(call corner_libs,fast))
endef

# $(call handoff_top,OUT,VARIANT,FINAL DIR,PROBE VIEWS,SDC): the top's
# views on the partition's VIEWS, with the rest of its level
define handoff_top
	rm -rf $(1)/fcp_top
	mkdir -p $(1)/fcp_top
	cp $(3)/final.gds $(1)/fcp_top/fcp_top.gds
	$(PYTHON) scripts/spef_corners.py $(call results,top,$(2))/6_final.spef $(1)/fcp_top/fcp_top
	grep -v set_driving_cell $(call results,top,$(2))/6_final.sdc > $(1)/fcp_top/abstract.sdc
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(call top_VIEW_LIBS,slow,$(4))"; rc=rcmax;; typ) libs="$(call top_VIEW_LIBS,typ,$(4))"; rc=rctyp;; \
	    fast) libs="$(call top_VIEW_LIBS,fast,$(4))"; rc=rcmin;; esac; \
	  FCP_CORNER=$$corner FCP_LIBS="$$libs" FCP_DB=$(call results,top,$(2))/6_final.odb \
	  FCP_SPEF=$(1)/fcp_top/fcp_top_$$rc.spef FCP_ABSTRACT_SDC=$(1)/fcp_top/abstract.sdc \
	  FCP_VIEWS=$(1)/fcp_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACER) -exit flow/abstract.tcl > $(1)/fcp_top/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(1)/fcp_top/abstract_$$corner.log; exit 1; }; \
	done
	rm $(1)/fcp_top/abstract.sdc $(1)/fcp_top/abstract_*.log
	$(call handoff_level,top,$(2),$(call top_VIEW_LIBS,slow,$(4)),$(1),$(5),$(3)/final.def,$(call top_VIEW_LIBS,typ,$(4)),$(call top_VIEW_LIBS,fast,$(4)))
endef

# $(call handoff_level,LEVEL,VARIANT,SLOW LIBS,OUT,SDC,DEF,TYP LIBS,FAST LIBS): netlists, the
# constraints of each mode and the pin order of a level's final database,
# then the check of the level's views. The LVS netlist holds every cell of
# the GDS that has devices, the antenna diodes among them, and leaves out
# the fill cells that have none.
LVS_CDL := $(firstword $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/*.cdl))
NO_DEVICE_CELLS := sg13g2_fill_1 sg13g2_fill_2

define handoff_level
	cp $(call results,$(1),$(2))/6_final.v $(4)/$($(1)_DESIGN)/$($(1)_DESIGN).v
	FCP_DB=$(call results,$(1),$(2))/6_final.odb FCP_CDL=$(LVS_CDL) FCP_LVS_NETLIST=$(4)/$($(1)_DESIGN)/$($(1)_DESIGN)_lvs.v \
	$(PLACER) -exit flow/write_lvs_netlist.tcl > $(4)/$($(1)_DESIGN)/lvs_netlist.log 2>&1 \
	  || { tail -20 $(4)/$($(1)_DESIGN)/lvs_netlist.log; exit 1; }
	grep -v "^\[" $(4)/$($(1)_DESIGN)/lvs_netlist.log | tail -5
	rm $(4)/$($(1)_DESIGN)/lvs_netlist.log
	for mode in $(HANDOFF_MODES); do \
	  case $$mode in \
	    *_typ) libs="$(7)"; rc=rctyp; role=typical;; *_fast) libs="$(8)"; rc=rcmin; role=fast;; \
	    *) libs="$(3)"; rc=rcmax; role=slow;; esac; \
	  FCP_MODE=$${mode%%_*} SIGNOFF_ROLE=$$role FCP_LIBS="$$libs" FCP_DB=$(call results,$(1),$(2))/6_final.odb \
	  FCP_SPEF=$(4)/$($(1)_DESIGN)/$($(1)_DESIGN)_$$rc.spef FCP_SDC=$(5) \
	  FCP_MODE_SDC=$(4)/$($(1)_DESIGN)/$($(1)_DESIGN)_$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PLACER) -exit flow/write_mode_sdc.tcl > $(4)/$($(1)_DESIGN)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(4)/$($(1)_DESIGN)/sdc_$$mode.log; exit 1; }; \
	done
	rm $(4)/$($(1)_DESIGN)/sdc_*.log
	$(PYTHON) scripts/pin_order.py $(6) --output $(4)/$($(1)_DESIGN)/$($(1)_DESIGN)_pins.csv
	ls -l $(4)/$($(1)_DESIGN)
	$(PYTHON) scripts/check_handoff.py $(4)/$($(1)_DESIGN) --design $($(1)_DESIGN) \
	  --clocks $($(1)_CLOCKS) --modes $(HANDOFF_MODES) --no-device-cells $(NO_DEVICE_CELLS) \
	  | tee $(4)/$($(1)_DESIGN).handoff_check.log
endef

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

# The placed level with its spare clusters, each with the outline of the
# reach within which every register must lie
.PHONY: picture-spares-probe picture-spares-top
picture-spares-probe picture-spares-top: picture-spares-%: place-%
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$($*_DESIGN)/placed.def $(BUILD)/$($*_DESIGN)/floorplan/floorplan.json \
	  doc/img/$($*_DESIGN)_spares.png --lef $($*_PICTURE_LEFS) --width $($*_PICTURE_WIDTH) \
	  --spares $$(sed -n 's/^export FCP_SPARE_REACH = //p' flow/platform.mk) \
	  > $(BUILD)/$($*_DESIGN)/picture_spares.log 2>&1 || { cat $(BUILD)/$($*_DESIGN)/picture_spares.log; exit 1; }
	grep "^picture" $(BUILD)/$($*_DESIGN)/picture_spares.log

# The routed level, with its signal wires
.PHONY: picture-routed-probe picture-routed-top
picture-routed-probe picture-routed-top: picture-routed-%: final-%
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$($*_DESIGN)/final.def $(BUILD)/$($*_DESIGN)/floorplan/floorplan.json \
	  doc/img/$($*_DESIGN)_routed.png --lef $($*_PICTURE_LEFS) --width $($*_PICTURE_WIDTH) --wires \
	  > $(BUILD)/$($*_DESIGN)/picture_routed.log 2>&1

# The routed top's clock trunks, coloured by clock. Nets that the DEF has no
# routing for are drawn as lines from driver to loads.
TRUNKS_DEF ?= $(BUILD)/fcp_top/final.def

.PHONY: picture-trunks-top
picture-trunks-top: final-top
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(TRUNKS_DEF) $(BUILD)/fcp_top/floorplan/floorplan.json \
	  doc/img/fcp_top_clock_trunks.png --lef $(top_PICTURE_LEFS) --width $(top_PICTURE_WIDTH) --trunks \
	  > $(BUILD)/fcp_top/picture_trunks.log 2>&1 || { cat $(BUILD)/fcp_top/picture_trunks.log; exit 1; }
	cat $(BUILD)/fcp_top/picture_trunks.log

# The routed top's clk_core network by part, with each delay line magnified
# below. A clk_core clock cell that fits no part stops the picture.
.PHONY: picture-clock-top
picture-clock-top: final-top
	mkdir -p doc/img
	$(PYTHON_EXE) flow/picture.py $(TRUNKS_DEF) $(BUILD)/fcp_top/floorplan/floorplan.json \
	  doc/img/fcp_top_clock_structure.png --lef $(top_PICTURE_LEFS) --width $(top_PICTURE_WIDTH) --clock-parts \
	  > $(BUILD)/fcp_top/picture_clock.log 2>&1 || { cat $(BUILD)/fcp_top/picture_clock.log; exit 1; }
	cat $(BUILD)/fcp_top/picture_clock.log

# A line stage renamed to spare_stage_2 must be refused, and the same case
# with the stage's own name drawn
CLOCK_PARTS_CASES := tests/cases/clock_parts
CLOCK_PARTS_TEST := $(BUILD)/test_picture_clock

.PHONY: test-picture-clock
test-picture-clock:
	mkdir -p $(CLOCK_PARTS_TEST)
	if $(PYTHON_EXE) flow/picture.py $(CLOCK_PARTS_CASES)/bad.def $(CLOCK_PARTS_CASES)/plan.json \
	  $(CLOCK_PARTS_TEST)/bad.png --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --width 600 --clock-parts \
	  > $(CLOCK_PARTS_TEST)/bad.log 2>&1; then \
	  cat $(CLOCK_PARTS_TEST)/bad.log; echo "picture drew a clock cell that fits no part"; exit 1; fi
	grep -q "1 clk_core clock cells fit no part: spare_stage_2$$" $(CLOCK_PARTS_TEST)/bad.log \
	  || { cat $(CLOCK_PARTS_TEST)/bad.log; echo "missed: spare_stage_2"; exit 1; }
	sed 's/spare_stage_2/clock_shared_2/g' $(CLOCK_PARTS_CASES)/bad.def > $(CLOCK_PARTS_TEST)/good.def
	$(PYTHON_EXE) flow/picture.py $(CLOCK_PARTS_TEST)/good.def $(CLOCK_PARTS_CASES)/plan.json \
	  $(CLOCK_PARTS_TEST)/good.png --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --width 600 --clock-parts \
	  > $(CLOCK_PARTS_TEST)/good.log 2>&1 || { cat $(CLOCK_PARTS_TEST)/good.log; echo "picture refused the good case"; exit 1; }
	@echo "picture refused spare_stage_2 and drew the case with clock_shared_2"

# INJECTION RUNS
# The bench built with FCP_INJECT forces partition 2's boundary signals and
# ring crossing in the RTL, to put the partitions out of step as the ports
# cannot: a wrong sample number, a late or lost delivery, and the DR-2
# sweep of starts with one partition a cycle behind. The forces name RTL
# scopes, which the sign-off's mutant and netlist simulations do not have,
# so these runs stand outside the sign-off configuration. A run passes only
# with exit 0 and the bench's pass line.
INJECT_DIR := $(BUILD)/inject_runs
INJECT_RUNS := sample_mismatch:12:19.7:4.3 timeout:13:37.9:14.3 dr2_sweep:14:8.9:11.1

.PHONY: bench-inject
bench-inject:
	rm -rf $(INJECT_DIR)
	mkdir -p $(INJECT_DIR)
	{ echo "-Itb"; echo "-DFCP_INJECT"; echo "-DFUNCTIONAL"; \
	  $(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/fcp_top.json'))['files']))"; \
	  for name in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	      RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do \
	    echo "$(SRAM_DIR)/verilog/$$name.v"; done; \
	  echo "$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo tb/fcp_tb_pkg.sv; echo tb/fcp_top_tb.sv; } > $(INJECT_DIR)/files.f
	for run in $(INJECT_RUNS); do \
	  IFS=: read -r name seed adc apb <<< "$$run"; \
	  log=$(INJECT_DIR)/$$name.log; \
	  poppy sim -f $(INJECT_DIR)/files.f --top fcp_top_tb --timescale 1ns/1ps --threads 4 --seed $$seed \
	    +test=$$name +seed=$$seed +adc_offset_ns=$$adc +apb_offset_ns=$$apb +period_ns=7.142 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$name ($$log)"; \
	  else tail -n 20 $$log; echo "FAIL $$name, exit $$status ($$log)"; exit 1; fi; \
	done

# RESET X CHECK
# The top's netlist with the partition's netlist in its four instances, run
# by Poppy in four states from x through every reset at its minimum length
# (tools/reset_x.sh, tb/reset_x_tb.sv). The netlists are settings, so that
# the routed ones can take their place.
XCHECK_TOP_NETLIST ?= $(BUILD)/fcp_top/synth/fcp_top.v
XCHECK_PROBE_NETLIST ?= $(BUILD)/fcp_probe/synth/fcp_probe.v
XCHECK_NETLIST_TARGETS ?= synth-probe synth-top
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_FAULT_DIR := $(BUILD)/xcheck_fault

.PHONY: xcheck-top test-xcheck-fault
xcheck-top: $(XCHECK_NETLIST_TARGETS)
	tools/reset_x.sh $(XCHECK_TOP_NETLIST) $(XCHECK_PROBE_NETLIST) $(XCHECK_DIR)

# The same check on a copy of the top's netlist in which the flop driving
# the net below has its reset pin tied high. The host bridge's state then
# stays x after the APB reset and reaches apb_pready. Only a fail verdict
# with unknown samples passes. Exit 2 of the script is no verdict.
XCHECK_FAULT_NET := \u_bridge.bus_state[1]

test-xcheck-fault: xcheck-top
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)
	FAULT_NET='$(XCHECK_FAULT_NET)' perl -0777 -pe \
	  's{[^;]*\.Q\(\s*\Q$$ENV{FAULT_NET}\E\s*\)[^;]*}{$$& =~ s/\.RESET_B\(\s*[^()]*\)/.RESET_B(1\x27b1)/r}e' \
	  $(XCHECK_TOP_NETLIST) > $(XCHECK_FAULT_DIR)/fcp_top.v
	diff $(XCHECK_TOP_NETLIST) $(XCHECK_FAULT_DIR)/fcp_top.v > $(XCHECK_FAULT_DIR)/fault.diff; \
	test "$$(grep -c '^> ' $(XCHECK_FAULT_DIR)/fault.diff)" = 1 \
	  || { echo "test-xcheck-fault: no flop with a reset pin drives $(XCHECK_FAULT_NET)"; exit 1; }
	echo "test-xcheck-fault: reset pin tied high on the flop driving $(XCHECK_FAULT_NET)"
	tools/reset_x.sh $(XCHECK_FAULT_DIR)/fcp_top.v $(XCHECK_PROBE_NETLIST) $(XCHECK_FAULT_DIR)/run; \
	status=$$?; \
	case "$$status" in \
	  1) grep -qE '^RESET X CHECK FAIL: [1-9][0-9]* of' $(XCHECK_FAULT_DIR)/run/sim.log \
	       || { echo "test-xcheck-fault: the check failed, but on no unknown output"; exit 1; }; \
	     echo "test-xcheck-fault: the faulty netlist was refused";; \
	  0) echo "test-xcheck-fault: the faulty netlist passed"; exit 1;; \
	  *) echo "test-xcheck-fault: no verdict (exit $$status)"; exit 1;; \
	esac

# SCAN SHIFT
# Every chain of the routed top, with the routed partition in its four
# instances, shifted in Poppy on one test clock with the fast corner's
# delays from laypnr (tools/scan_shift.sh, tb/scan_shift_tb.sv). The
# netlists and parasitics come from the whole sign-off runs, so no stage
# runs here.
SCAN_TOP_NETLIST ?= $(BUILD)/signoff/fcp_top/layout/final.v
SCAN_PROBE_NETLIST ?= $(BUILD)/signoff/fcp_probe/layout/final.v
SCAN_CORNER := $(patsubst sg13g2_stdcell_%,%,$(word 1,$(subst :, ,$(CORNER_LIBS_fast))))
SCAN_TOP_SPEF ?= $(BUILD)/signoff/fcp_top/parasitics/$(SCAN_CORNER).spef
SCAN_PROBE_SPEF ?= $(BUILD)/signoff/fcp_probe/parasitics/$(SCAN_CORNER).spef
SCAN_LIBS = $(call corner_libs,fast) \
  $(foreach m,$(top_MACROS),$(SRAM_DIR)/lib/$(m)_$(word 2,$(subst :, ,$(CORNER_LIBS_fast))).lib)
SCAN_INPUTS = $(SCAN_TOP_NETLIST) $(SCAN_PROBE_NETLIST) $(SCAN_TOP_SPEF) $(SCAN_PROBE_SPEF)
SCAN_DIR := $(BUILD)/scan_shift
SCAN_FAULT_DIR := $(BUILD)/scan_shift_fault
SCAN_LOCKUP_DIR := $(BUILD)/scan_shift_lockup

# $(call scan_shift,TOP NETLIST,OUT DIR)
scan_shift = SCAN_LIBS="$(SCAN_LIBS)" tools/scan_shift.sh $(1) $(SCAN_PROBE_NETLIST) \
  $(SCAN_TOP_SPEF) $(SCAN_PROBE_SPEF) $(2)

.PHONY: scan-shift-top test-scan-shift-fault test-scan-shift-lockup
scan-shift-top:
	$(call need,$(SCAN_INPUTS))
	$(call scan_shift,$(SCAN_TOP_NETLIST),$(SCAN_DIR))

# The same run on a copy of the top's netlist in which the flop driving the
# net below, in the middle of chain 3, has its scan data input tied low.
# Only a fail verdict with a mismatching chain passes.
SCAN_FAULT_NET := \u_fit.matrix_word[72]

test-scan-shift-fault:
	$(call need,$(SCAN_INPUTS))
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	FAULT_NET='$(SCAN_FAULT_NET)' perl -0777 -pe \
	  's{[^;]*\.Q\(\s*\Q$$ENV{FAULT_NET}\E\s*\)[^;]*}{$$& =~ s/\.SCD\(\s*[^()]*\)/.SCD(1\x27b0)/r}e' \
	  $(SCAN_TOP_NETLIST) > $(SCAN_FAULT_DIR)/fcp_top.v
	diff $(SCAN_TOP_NETLIST) $(SCAN_FAULT_DIR)/fcp_top.v > $(SCAN_FAULT_DIR)/fault.diff; \
	test "$$(grep -c '^> ' $(SCAN_FAULT_DIR)/fault.diff)" = 1 \
	  || { echo "test-scan-shift-fault: no scan flop drives $(SCAN_FAULT_NET)"; exit 1; }
	echo "test-scan-shift-fault: scan data input tied low on the flop driving $(SCAN_FAULT_NET)"
	$(call scan_shift,$(SCAN_FAULT_DIR)/fcp_top.v,$(SCAN_FAULT_DIR)/run); \
	status=$$?; \
	case "$$status" in \
	  1) for run in fast lag; do \
	       grep -qE 'chain [0-9]+: [1-9][0-9]* mismatches' $(SCAN_FAULT_DIR)/run/$$run/sim.log \
	         || { echo "test-scan-shift-fault: run $$run failed, but on no mismatching chain"; exit 1; }; \
	     done; \
	     echo "test-scan-shift-fault: the broken chain was refused";; \
	  0) echo "test-scan-shift-fault: the broken chain passed"; exit 1;; \
	  *) echo "test-scan-shift-fault: no verdict (exit $$status)"; exit 1;; \
	esac

# The same run on a copy of the top's netlist in which the clock gate below
# has its test enable tied low, so that in shift its registers take a clock
# only when their functional enable happens to be set, and its flops keep
# the unknown state they start in. Only a fail verdict with a mismatching
# or unknown chain passes.
SCAN_GATE := \u_fit.u_coefficient_bank_gate.u_cell
SCAN_GATE_DIR := $(BUILD)/scan_shift_gate

.PHONY: test-scan-shift-gate
test-scan-shift-gate:
	$(call need,$(SCAN_INPUTS))
	rm -rf $(SCAN_GATE_DIR)
	mkdir -p $(SCAN_GATE_DIR)
	GATE='$(SCAN_GATE)' perl -0777 -pe \
	  's{(sg13g2_slgcp_1\s+\Q$$ENV{GATE}\E\s*\([^;]*?)\.SCE\(\s*[^()]*\)}{$$1.SCE(1\x27b0)}s' \
	  $(SCAN_TOP_NETLIST) > $(SCAN_GATE_DIR)/fcp_top.v
	diff $(SCAN_TOP_NETLIST) $(SCAN_GATE_DIR)/fcp_top.v > $(SCAN_GATE_DIR)/fault.diff; \
	test "$$(grep -c '^> ' $(SCAN_GATE_DIR)/fault.diff)" = 1 \
	  || { echo "test-scan-shift-gate: no clock gate $(SCAN_GATE)"; exit 1; }
	echo "test-scan-shift-gate: test enable tied low on $(SCAN_GATE)"
	$(call scan_shift,$(SCAN_GATE_DIR)/fcp_top.v,$(SCAN_GATE_DIR)/run); \
	status=$$?; \
	case "$$status" in \
	  1) grep -qE 'chain [0-9]+: ([1-9][0-9]* mismatches|scan_out held x or z)' $(SCAN_GATE_DIR)/run/fast/sim.log \
	       || { echo "test-scan-shift-gate: the run failed, but on no mismatching or unknown chain"; exit 1; }; \
	     echo "test-scan-shift-gate: the gate without its test enable was refused";; \
	  0) echo "test-scan-shift-gate: the chains passed with a gate closed in shift"; exit 1;; \
	  *) echo "test-scan-shift-gate: no verdict (exit $$status)"; exit 1;; \
	esac

# The same run on a copy of the top's netlist in which the lockup latch
# below, between u_probe0 and u_probe1 on chain 3, has its GATE_N tied low,
# so it is always open. Only a fail verdict with chain 3 mismatching in the
# run with the lag passes. The run without it is only reported, because at
# the layout's own skew the open latch may do no harm.
SCAN_LOCKUP_LATCH := scan_lockup_3_1
SCAN_LOCKUP_CHAIN := 3

test-scan-shift-lockup:
	$(call need,$(SCAN_INPUTS))
	rm -rf $(SCAN_LOCKUP_DIR)
	mkdir -p $(SCAN_LOCKUP_DIR)
	LATCH='$(SCAN_LOCKUP_LATCH)' perl -0777 -pe \
	  's{\bsg13g2_dll\w+\s+\Q$$ENV{LATCH}\E\s*\([^;]*}{$$& =~ s/\.GATE_N\(\s*[^()]*\)/.GATE_N(1\x27b0)/r}e' \
	  $(SCAN_TOP_NETLIST) > $(SCAN_LOCKUP_DIR)/fcp_top.v
	diff $(SCAN_TOP_NETLIST) $(SCAN_LOCKUP_DIR)/fcp_top.v > $(SCAN_LOCKUP_DIR)/fault.diff; \
	test "$$(grep -c '^> ' $(SCAN_LOCKUP_DIR)/fault.diff)" = 1 \
	  || { echo "test-scan-shift-lockup: no lockup latch $(SCAN_LOCKUP_LATCH) with a GATE_N pin"; exit 1; }
	echo "test-scan-shift-lockup: GATE_N of $(SCAN_LOCKUP_LATCH) tied low"
	$(call scan_shift,$(SCAN_LOCKUP_DIR)/fcp_top.v,$(SCAN_LOCKUP_DIR)/run); \
	status=$$?; \
	case "$$status" in \
	  1) grep -qE 'chain $(SCAN_LOCKUP_CHAIN): [1-9][0-9]* mismatches' $(SCAN_LOCKUP_DIR)/run/lag/sim.log \
	       || { echo "test-scan-shift-lockup: the check failed, but not on chain $(SCAN_LOCKUP_CHAIN) mismatching"; exit 1; }; \
	     echo "test-scan-shift-lockup: the open lockup latch was refused";; \
	  0) echo "test-scan-shift-lockup: the open lockup latch passed"; exit 1;; \
	  *) echo "test-scan-shift-lockup: no verdict (exit $$status)"; exit 1;; \
	esac
