# TARGET CHECKS
# They read the levels' final DEF and the netlists, parasitics and reports
# of their whole sign-off runs, and start none of the flow's stages.
TARGETS_DIR := $(BUILD)/targets
TARGETS_JOBS := 4
SIGNOFF_OUT := $(BUILD)/signoff
TARGET_MODES := func shift capture
TARGET_CORNERS := slow typ fast
TARGET_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# $(call target_libs,CORNER): cells and every SRAM of both levels
target_libs = $(PLATFORM_DIR)/lib/$(word 1,$(subst :, ,$(CORNER_LIBS_$(1)))).lib \
  $(foreach m,$(probe_MACROS) $(top_MACROS),$(SRAM_DIR)/lib/$(m)_$(word 2,$(subst :, ,$(CORNER_LIBS_$(1)))).lib)
# $(call target_spef,CORNER): sign-off's name for the corner's parasitics
target_spef = $(patsubst sg13g2_stdcell_%,%,$(word 1,$(subst :, ,$(CORNER_LIBS_$(1))))).spef

# $(call need,FILES): stops with the missing ones named
need = @missing=""; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi

# FLAT SESSIONS
# One laypnr session a mode and corner on one thread, TARGETS_JOBS at a
# time. flat/ holds the whole design, probe/ the partition alone.
# TOP_SIGNOFF may name a partial sign-off run of the top that has written
# its netlist and parasitics. The sign-off runs, final DEFs and TARGETS_DIR
# are settings, so that the checks also run on the release 1.1 ECO.
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/fcp_top
PROBE_SIGNOFF ?= $(SIGNOFF_OUT)/fcp_probe
TARGET_DEF_probe ?= $(BUILD)/fcp_probe/final.def
TARGET_DEF_top ?= $(BUILD)/fcp_top/final.def
PROBE_NETLIST := $(PROBE_SIGNOFF)/layout/final.v
TOP_NETLIST = $(TOP_SIGNOFF)/layout/final.v
FLAT_RESULTS := $(foreach m,$(TARGET_MODES),$(foreach c,$(TARGET_CORNERS),$(TARGETS_DIR)/flat/$(m)_$(c).txt))
PROBE_RESULTS := $(foreach m,$(TARGET_MODES),$(foreach c,$(TARGET_CORNERS),$(TARGETS_DIR)/probe/$(m)_$(c).txt))
func_results = $(filter %/func_slow.txt %/func_typ.txt %/func_fast.txt,$(1))
PROBE_INPUTS = $(PROBE_NETLIST) \
  $(foreach c,$(TARGET_CORNERS),$(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(c)))
FLAT_INPUTS = $(PROBE_INPUTS) $(TOP_NETLIST) $(foreach c,$(TARGET_CORNERS),$(TOP_SIGNOFF)/parasitics/$(call target_spef,$(c)))

# $(call flat_session,NETLISTS,TOP,BLOCK,SPEF,BLOCK SPEF,SDC[,SCRIPT]): the
# script is flat_timing.tcl unless named. A script that writes a report
# beside its result writes it to FCP_REPORT.
define flat_session
	@mkdir -p $(dir $@)
	$(call need,$(1) $(4) $(5) $(6))
	@echo "flat session $* of $(strip $(2)): $(@:.txt=.log)"
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case $$corner in \
	  slow) libs="$(call target_libs,slow)"; role=slow;; typ) libs="$(call target_libs,typ)"; role=typical;; \
	  fast) libs="$(call target_libs,fast)"; role=fast;; esac; \
	SIGNOFF_ROLE=$$role FCP_LIBS="$$libs" FCP_NETLISTS="$(strip $(1))" FCP_TOP=$(strip $(2)) FCP_BLOCK=$(strip $(3)) \
	FCP_SPEF=$(strip $(4)) FCP_BLOCK_SPEF=$(strip $(5)) FCP_SDC=$(strip $(6)) FCP_MODE=$$mode FCP_CORNER=$$corner \
	FCP_ARRIVALS=$$([ $$mode = func ] && echo 1 || echo 0) FCP_RESULT=$@.part FCP_REPORT=$(@:.txt=.rpt).part \
	$(PLACER) -threads 1 -exit $(or $(strip $(7)),scripts/flat_timing.tcl) > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }
	@mv $@.part $@
endef
$(TARGETS_DIR)/flat/%.txt: scripts/flat_timing.tcl constraints/fcp_top.sdc
	$(call flat_session,$(TOP_NETLIST) $(PROBE_NETLIST),fcp_top,fcp_probe,\
	  $(TOP_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),\
	  $(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),constraints/fcp_top.sdc)

$(TARGETS_DIR)/probe/%.txt: scripts/flat_timing.tcl constraints/fcp_probe.sdc
	$(call flat_session,$(PROBE_NETLIST),fcp_probe,,\
	  $(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),,constraints/fcp_probe.sdc)

# FLAT TIMING
# Worst setup and hold slack by launch and capture clock, mode and corner,
# as a table for the hand-off in flat_timing.csv. The partition's own
# table in flat-timing-probe. Earlier results are removed only once every
# input is there.
.PHONY: flat-timing flat-timing-probe
flat-timing:
	$(call need,$(FLAT_INPUTS))
	rm -f $(FLAT_RESULTS)
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(FLAT_RESULTS)
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_RESULTS) --table $(TARGETS_DIR)/flat_timing.csv \
	  | tee $(TARGETS_DIR)/flat_timing.log

flat-timing-probe:
	$(call need,$(PROBE_INPUTS))
	rm -f $(PROBE_RESULTS)
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(PROBE_RESULTS)
	$(PYTHON) scripts/check_flat_timing.py $(PROBE_RESULTS) --blocks 0 --table $(TARGETS_DIR)/flat_timing_probe.csv \
	  | tee $(TARGETS_DIR)/flat_timing_probe.log

# CLOCK PIN WINDOW
# The skew that the specification allows between any two clock pins that
# the block times against each other, read from the flat timing table. The
# flat sessions read each corner's role, so the test modes' slacks already
# take the window off; the functional mode's clk_core to clk_link paths
# must keep it on top of theirs.
WINDOW_NS := slow=0.30 typ=0.20 fast=0.15

.PHONY: check-window
check-window:
	$(call need,$(TARGETS_DIR)/flat_timing.csv)
	$(PYTHON) scripts/check_window.py $(TARGETS_DIR)/flat_timing.csv --window $(WINDOW_NS) --included shift capture \
	  func:clk_core:clk_link func:clk_link:clk_core | tee $(TARGETS_DIR)/window.log

# CLOCKS
# Insertion, skew, the clk_core to clk_link match and the partitions'
# clk_adc pin lag on the func sessions of flat timing. The lag takes off the
# partition's own wire from its pins to their first cells, from the
# partition's own sessions. The partition's own tree alone in
# check-clocks-probe. The release's own aims are checked beside the
# specification's limits: skew at slow and the latest-arrival match at every
# corner.
CLOCK_SKEW_AIM := slow=0.45
CLOCK_MATCH_AIM := 0.20

.PHONY: check-clocks check-clocks-probe
check-clocks:
	$(call need,$(FLAT_INPUTS))
	rm -f $(call func_results,$(FLAT_RESULTS)) $(call func_results,$(PROBE_RESULTS))
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(call func_results,$(FLAT_RESULTS))
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(call func_results,$(PROBE_RESULTS))
	$(PYTHON) scripts/check_clocks.py $(call func_results,$(FLAT_RESULTS)) \
	  --lag-offset $(call func_results,$(PROBE_RESULTS)) --skew-max $(CLOCK_SKEW_AIM) --match-max $(CLOCK_MATCH_AIM) \
	  | tee $(TARGETS_DIR)/clocks.log

check-clocks-probe:
	$(call need,$(PROBE_INPUTS))
	rm -f $(call func_results,$(PROBE_RESULTS))
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(call func_results,$(PROBE_RESULTS))
	$(PYTHON) scripts/check_clocks.py $(call func_results,$(PROBE_RESULTS)) --blocks 0 --match \
	  | tee $(TARGETS_DIR)/clocks_probe.log

# PORT REPORTS
# Setup and hold from the ADC ports to their capture ranks in func and
# capture at slow and fast, and hold into every SRAM input pin in func, in
# flat sessions like those above. The worst paths are written in full to a
# .rpt beside each summary, and port_reports.csv holds the hand-off table.
PORTS_DIR := $(TARGETS_DIR)/ports
PORT_MODES := func capture
PORT_CORNERS := slow fast
PORT_RESULTS := $(foreach m,$(PORT_MODES),$(foreach c,$(PORT_CORNERS),$(PORTS_DIR)/$(m)_$(c).txt))
PORT_INPUTS = $(PROBE_NETLIST) $(TOP_NETLIST) $(foreach c,$(PORT_CORNERS),\
  $(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(c)) $(TOP_SIGNOFF)/parasitics/$(call target_spef,$(c)))

$(PORTS_DIR)/%.txt: scripts/port_reports.tcl constraints/fcp_top.sdc
	$(call flat_session,$(TOP_NETLIST) $(PROBE_NETLIST),fcp_top,fcp_probe,\
	  $(TOP_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),\
	  $(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),constraints/fcp_top.sdc,\
	  scripts/port_reports.tcl)
	@mv $(@:.txt=.rpt).part $(@:.txt=.rpt)

.PHONY: port-reports
port-reports:
	$(call need,$(PORT_INPUTS))
	rm -f $(PORT_RESULTS) $(PORT_RESULTS:.txt=.rpt)
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(PORT_RESULTS)
	$(PYTHON) scripts/check_port_reports.py $(PORT_RESULTS) --table $(PORTS_DIR)/port_reports.csv \
	  | tee $(TARGETS_DIR)/port_reports.log

# HOLD-FIX CELLS
# The top's north band, which holds the ADC capture ranks, is counted on
# its own in check-holdfix-band. The top is also held to the release's own
# aim on its share, in percent.
HOLDFIX_AIM_top := 1.5
.PHONY: check-holdfix check-holdfix-probe check-holdfix-top check-holdfix-band
check-holdfix: check-holdfix-probe check-holdfix-top

check-holdfix-probe check-holdfix-top: check-holdfix-%:
	$(call need,$(TARGET_DEF_$*))
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_holdfix.py $(TARGET_DEF_$*) --lef $(TARGET_CELL_LEF) \
	  $(if $(HOLDFIX_AIM_$*),--max-share $(HOLDFIX_AIM_$*)) | tee $(TARGETS_DIR)/holdfix_$*.log

check-holdfix-band:
	$(call need,$(TARGET_DEF_top) $(BUILD)/$(top_DESIGN)/floorplan/floorplan.json)
	@mkdir -p $(PORTS_DIR)
	$(PYTHON) scripts/check_holdfix.py $(TARGET_DEF_top) --lef $(TARGET_CELL_LEF) \
	  --band $(BUILD)/$(top_DESIGN)/floorplan/floorplan.json | tee $(PORTS_DIR)/holdfix_band.log

# CLOCK REPORT
# The top's clock network by part with its power, the group below each
# gate and free tap, the partitions' clock pins, and the top's hold-fix
# cells by the scene that binds them. It measures and does not judge, but
# fails on any input it cannot read in full. The func flat sessions are made
# again, and one hold-cell session a mode and corner.
TARGET_VIEWS_probe ?= $(PROBE_VIEWS)
HOLD_CELL_RESULTS := $(foreach m,$(TARGET_MODES),$(foreach c,$(TARGET_CORNERS),$(TARGETS_DIR)/hold_cells/$(m)_$(c).txt))
CLOCK_REPORT_INPUTS = $(FLAT_INPUTS) $(TOP_SIGNOFF)/report.json $(TOP_SIGNOFF)/power/instances.tsv \
  $(TOP_SIGNOFF)/power/clocks.log $(TARGET_DEF_top) $(foreach c,$(TARGET_CORNERS),$(TARGET_VIEWS_probe)/fcp_probe_$(c).lib)

$(TARGETS_DIR)/hold_cells/%.txt: scripts/hold_cells.tcl scripts/flat_timing.tcl constraints/fcp_top.sdc
	$(call flat_session,$(TOP_NETLIST) $(PROBE_NETLIST),fcp_top,fcp_probe,\
	  $(TOP_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),\
	  $(PROBE_SIGNOFF)/parasitics/$(call target_spef,$(word 2,$(subst _, ,$*))),constraints/fcp_top.sdc,\
	  scripts/hold_cells.tcl)
	@mv $(@:.txt=.rpt).part $(@:.txt=.rpt)

.PHONY: clock-report
clock-report:
	$(call need,$(CLOCK_REPORT_INPUTS))
	rm -f $(call func_results,$(FLAT_RESULTS)) $(HOLD_CELL_RESULTS) $(HOLD_CELL_RESULTS:.txt=.rpt)
	$(MAKE) --no-print-directory -j $(TARGETS_JOBS) $(call func_results,$(FLAT_RESULTS)) $(HOLD_CELL_RESULTS)
	$(PYTHON) scripts/clock_report.py --netlist $(TOP_NETLIST) --power $(TOP_SIGNOFF)/power \
	  --report $(TOP_SIGNOFF)/report.json --liberty $(call target_libs,typ) --views $(TARGET_VIEWS_probe) \
	  --arrivals $(call func_results,$(FLAT_RESULTS)) --hold $(HOLD_CELL_RESULTS) \
	  --def $(TARGET_DEF_top) --lef $(TARGET_CELL_LEF) --csv $(TARGETS_DIR)/clock_report \
	  | tee $(TARGETS_DIR)/clock_report.txt

# UTILIZATION AND CHANNELS
.PHONY: check-utilization check-utilization-probe check-channels-top
check-utilization: check-utilization-probe check-channels-top

check-utilization-probe:
	$(call need,$(TARGET_DEF_probe) $(BUILD)/fcp_probe/floorplan/floorplan.json)
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_utilization.py $(TARGET_DEF_probe) --plan $(BUILD)/fcp_probe/floorplan/floorplan.json \
	  --lef $(TARGET_CELL_LEF) $(foreach m,$(probe_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	  | tee $(TARGETS_DIR)/utilization_probe.log

check-channels-top:
	$(call need,$(TARGET_DEF_top) $(BUILD)/fcp_probe/views/fcp_probe.lef)
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_utilization.py $(TARGET_DEF_top) --block fcp_probe \
	  --lef $(TARGET_CELL_LEF) $(foreach m,$(top_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(BUILD)/fcp_probe/views/fcp_probe.lef \
	  | tee $(TARGETS_DIR)/channels_top.log

# IR DROP
.PHONY: check-ir
check-ir:
	$(call need,$(PROBE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_ir.py $(PROBE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
	  | tee $(TARGETS_DIR)/ir.log

# HOLD MARGIN
# From release 2.2 the last hold repair of each level leaves at least
# 0.02 ns of sign-off hold slack over the uncertainty in every mode and
# corner.
HOLD_MARGIN_NS := 0.020

.PHONY: check-hold-margin
check-hold-margin:
	$(call need,$(PROBE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_hold_margin.py $(PROBE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
	  --margin $(HOLD_MARGIN_NS) | tee $(TARGETS_DIR)/hold_margin.log

.PHONY: check-targets
check-targets: flat-timing check-clocks check-window check-holdfix check-utilization check-ir port-reports check-holdfix-band check-spares check-hold-margin \
  check-power check-gate-drive

# CLOCK GATE DRIVE
# Each clock gate of the final layouts drives exactly one clock tree cell,
# with its group's tree below it, and every register below a gate sees the
# clock through an even number of inverters. The top's tree levels are
# listed against the plan of its gate table (one level up to 8 flops, two up
# to 64, three up to 512). Release 2.1 holds the plan; release 2.0's
# layouts do not follow it, so GATE_PLAN_HELD= lists the levels only.
GATE_PLAN := rtl/clock_gates_top.csv
GATE_PLAN_HELD ?= 1

.PHONY: check-gate-drive
check-gate-drive:
	$(call need,$(TARGET_DEF_probe) $(TARGET_DEF_top) $(GATE_PLAN))
	$(PYTHON) scripts/check_gate_drive.py $(TARGET_DEF_probe) $(TARGET_DEF_top) --plan $(GATE_PLAN) \
	  $(if $(GATE_PLAN_HELD),--hold-plan) | tee $(TARGETS_DIR)/gate_drive.log

# WORKLOAD POWER
# The release's own targets on the sign-off's power check of both levels,
# typical corner, func, the locked workload's activity: at most 17.5 mW a
# partition and 107 mW for the whole block, with the split of each level.
# Release 2.1 adds its own aims: the whole block no higher than release
# 2.0's 74.82 mW, at most 11.0 mW in the top's clock network, and at most
# 616,143 um2 of the top's cell area, which the same report holds.
POWER_PROBE_MAX := 17.5
POWER_BLOCK_MAX := 107
POWER_BLOCK_AIM := 74.82
POWER_TOP_CLOCK_MAX := 11.0
TOP_CELL_AREA_MAX := 616143

.PHONY: check-power
check-power:
	$(call need,$(PROBE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)
	$(PYTHON) scripts/check_power.py --probe $(PROBE_SIGNOFF) --top $(TOP_SIGNOFF) --probe-max $(POWER_PROBE_MAX) \
	  --block-max $(POWER_BLOCK_MAX) $(POWER_BLOCK_AIM) --top-clock-max $(POWER_TOP_CLOCK_MAX) \
	  --top-area-max $(TOP_CELL_AREA_MAX) --table $(TARGETS_DIR)/power.csv | tee $(TARGETS_DIR)/power.log

# INTEGRATION TABLES
# Hold by clock pair and the clock insertion of each pin, from the sessions
# that check-targets left, for the integration notes.
.PHONY: integration-tables
integration-tables:
	$(call need,$(TARGETS_DIR)/flat_timing.csv $(TARGETS_DIR)/clocks.log $(call func_results,$(PROBE_RESULTS)))
	$(PYTHON) scripts/check_clocks.py $(call func_results,$(PROBE_RESULTS)) --blocks 0 --match \
	  > $(TARGETS_DIR)/clocks_probe.log
	$(PYTHON) scripts/integration_tables.py --flat $(TARGETS_DIR)/flat_timing.csv --clocks $(TARGETS_DIR)/clocks.log \
	  --probe-clocks $(TARGETS_DIR)/clocks_probe.log --included shift capture --window $(WINDOW_NS) \
	  > $(TARGETS_DIR)/integration_tables.rst
	@echo "integration-tables: $(TARGETS_DIR)/integration_tables.rst"

# BAD INPUTS
# Each check on a doctored input under tests/cases/targets/, where it must
# fail, and fail for the reasons listed.
CASES := tests/cases/targets
TEST_TARGETS_DIR := $(TARGETS_DIR)/test

# $(call refused,LOG,REASONS): every reason must stand on a FAIL line
refused = for reason in $(2); do \
  grep -q "^FAIL.*$$reason" $(1) || { cat $(1); echo "missed: $$reason"; exit 1; }; done
# $(call refused_only,LOG,REASONS,COUNT): as refused, with COUNT FAIL lines in all
refused_only = $(call refused,$(1),$(2)); \
  [ $$(grep -c "^FAIL" $(1)) -eq $(3) ] || { cat $(1); echo "expected $(3) FAIL lines"; exit 1; }

.PHONY: test-targets
test-targets: test-port-reports
	@mkdir -p $(TEST_TARGETS_DIR)
	@if $(PYTHON) scripts/check_clocks.py $(CASES)/clocks_func_slow.txt --blocks 2 > $(TEST_TARGETS_DIR)/clocks.log; then \
	  cat $(TEST_TARGETS_DIR)/clocks.log; echo "check_clocks passed a bad tree"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/clocks.log,"parasitics" "every sink" "clk_core insertion" \
	  "clk_core skew" "clk_core to clk_link insertion" "clk_core to clk_link mean" "typ session" \
	  "u_probe0 clk_adc lag: no arrival of clk_adc" "u_probe1 clk_adc lag: no pin_arrival line for u_probe1/clk_core")
	@if $(PYTHON) scripts/check_clocks.py $(CASES)/clocks_match_slow.txt $(CASES)/clocks_match_typ.txt \
	  $(CASES)/clocks_match_fast.txt --blocks 2 > $(TEST_TARGETS_DIR)/clocks_match.log; then \
	  cat $(TEST_TARGETS_DIR)/clocks_match.log; echo "check_clocks passed clk_link 0.45 ns early"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/clocks_match.log,"slow clk_core to clk_link insertion: .* 0.450 ns apart",1)
	@grep -q "^PASS slow clk_core to clk_link mean" $(TEST_TARGETS_DIR)/clocks_match.log \
	  || { cat $(TEST_TARGETS_DIR)/clocks_match.log; echo "check_clocks refused close means"; exit 1; }
	@if $(PYTHON) scripts/check_clocks.py $(CASES)/clocks_lag_slow.txt $(CASES)/clocks_lag_typ.txt \
	  $(CASES)/clocks_lag_fast.txt --blocks 2 > $(TEST_TARGETS_DIR)/clocks_lag.log; then \
	  cat $(TEST_TARGETS_DIR)/clocks_lag.log; echo "check_clocks passed pins out of their lag"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/clocks_lag.log,"slow u_probe0 clk_adc lag: 0.060 ns" \
	  "slow u_probe1 clk_adc lag: 0.350 ns" "typ u_probe0 clk_adc lag: 0.045 ns" "fast u_probe1 clk_adc lag: 0.040 ns",4)
	@grep -q "^PASS fast u_probe0 clk_adc lag: 0.060 ns" $(TEST_TARGETS_DIR)/clocks_lag.log \
	  || { cat $(TEST_TARGETS_DIR)/clocks_lag.log; echo "check_clocks refused a lag within the fast bound"; exit 1; }
	@if $(PYTHON) scripts/check_clocks.py $(CASES)/clocks_bad_pin.txt --blocks 2 > $(TEST_TARGETS_DIR)/clocks_bad_pin.log; then \
	  cat $(TEST_TARGETS_DIR)/clocks_bad_pin.log; echo "check_clocks passed an unreadable pin line"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/clocks_bad_pin.log,"clocks_bad_pin.txt:20: cannot read 'pin_arrival")
	@if $(PYTHON) scripts/check_clocks.py $(CASES)/clocks_aim_slow.txt $(CASES)/clocks_aim_typ.txt $(CASES)/clocks_aim_fast.txt \
	  --blocks 2 --skew-max $(CLOCK_SKEW_AIM) --match-max $(CLOCK_MATCH_AIM) > $(TEST_TARGETS_DIR)/clocks_aim.log; then \
	  cat $(TEST_TARGETS_DIR)/clocks_aim.log; echo "check_clocks passed 0.50 ns of skew against its aim"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/clocks_aim.log,"slow clk_core skew aim: 0.500 ns" \
	  "fast clk_core to clk_link insertion aim: latest arrivals 0.250 ns apart",2)
	@grep -q "^PASS slow clk_core skew: 0.500 ns" $(TEST_TARGETS_DIR)/clocks_aim.log \
	  && grep -q "^PASS typ clk_core skew: 0.470 ns" $(TEST_TARGETS_DIR)/clocks_aim.log \
	  && grep -q "^PASS fast clk_core to clk_link insertion: .* 0.250 ns apart" $(TEST_TARGETS_DIR)/clocks_aim.log \
	  || { cat $(TEST_TARGETS_DIR)/clocks_aim.log; echo "check_clocks refused skew or match within the specification"; exit 1; }
	@if $(PYTHON) scripts/check_flat_timing.py $(CASES)/flat_func_slow.txt $(CASES)/flat_shift_slow.txt --blocks 1 \
	  > $(TEST_TARGETS_DIR)/flat_timing.log; then \
	  cat $(TEST_TARGETS_DIR)/flat_timing.log; echo "check_flat_timing passed bad sessions"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/flat_timing.log,"no parasitics for u_probe0" "capture fast: no session" \
	  "hold clk_core -> clk_link" "no setup path" "3 drivers with loads")
	@if $(PYTHON) scripts/check_flat_timing.py $(CASES)/flat_cut.txt > $(TEST_TARGETS_DIR)/flat_cut.log; then \
	  cat $(TEST_TARGETS_DIR)/flat_cut.log; echo "check_flat_timing passed a cut-off session"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/flat_cut.log,"cut off")
	@if FCP_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib FCP_NETLISTS=$(CASES)/no_block.v \
	  FCP_TOP=fcp_top FCP_BLOCK=fcp_probe FCP_SPEF= FCP_BLOCK_SPEF= FCP_SDC=constraints/fcp_top.sdc FCP_MODE=func \
	  FCP_CORNER=slow FCP_RESULT=$(TEST_TARGETS_DIR)/no_block.txt \
	  $(PLACER) -threads 1 -exit scripts/flat_timing.tcl > $(TEST_TARGETS_DIR)/no_block.log 2>&1; then \
	  cat $(TEST_TARGETS_DIR)/no_block.log; echo "flat_timing.tcl timed a top without partitions"; exit 1; fi
	@grep -q "no instance of fcp_probe" $(TEST_TARGETS_DIR)/no_block.log \
	  || { cat $(TEST_TARGETS_DIR)/no_block.log; echo "missed: no instance"; exit 1; }
	@if $(PYTHON) scripts/check_holdfix.py $(CASES)/holdfix.def --lef $(CASES)/cells.lef > $(TEST_TARGETS_DIR)/holdfix.log; then \
	  cat $(TEST_TARGETS_DIR)/holdfix.log; echo "check_holdfix passed a bad level"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/holdfix.log,"hold-fix share: 3 cells")
	@if $(PYTHON) scripts/check_holdfix.py $(CASES)/holdfix_aim.def --lef $(CASES)/cells.lef --max-share $(HOLDFIX_AIM_top) \
	  > $(TEST_TARGETS_DIR)/holdfix_aim.log; then \
	  cat $(TEST_TARGETS_DIR)/holdfix_aim.log; echo "check_holdfix passed a share of 2% against its aim"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/holdfix_aim.log,"hold-fix share aim: 2.00%",1)
	@if $(PYTHON) scripts/check_utilization.py $(CASES)/utilization.def --plan $(CASES)/plan.json \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/utilization.log; then \
	  cat $(TEST_TARGETS_DIR)/utilization.log; echo "check_utilization passed a full partition"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/utilization.log,"utilization: 59.68%.*over 54.0%")
	@if $(PYTHON) scripts/check_utilization.py $(CASES)/utilization_low.def --plan $(CASES)/plan.json \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/utilization_low.log; then \
	  cat $(TEST_TARGETS_DIR)/utilization_low.log; echo "check_utilization passed a sparse partition"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/utilization_low.log,"utilization: 49.74%.*under 53.5%")
	@if $(PYTHON) scripts/check_utilization.py $(CASES)/utilization.def --plan $(CASES)/plan_bounds.json \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/utilization_bounds.log; then \
	  cat $(TEST_TARGETS_DIR)/utilization_bounds.log; echo "check_utilization passed below the plan's bound"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/utilization_bounds.log,"utilization: 59.68%.*under 60.0%")
	@if $(PYTHON) scripts/check_utilization.py $(CASES)/utilization.def --plan $(CASES)/plan_bad_bounds.json \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/utilization_bad_bounds.log; then \
	  cat $(TEST_TARGETS_DIR)/utilization_bad_bounds.log; echo "check_utilization passed unreadable bounds"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/utilization_bad_bounds.log,"utilization_bounds .0.54. is not")
	@$(PYTHON) scripts/check_utilization.py $(CASES)/utilization_inside.def --plan $(CASES)/plan.json \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/utilization_inside.log \
	  && grep -q "^PASS utilization: 53.75%" $(TEST_TARGETS_DIR)/utilization_inside.log \
	  || { cat $(TEST_TARGETS_DIR)/utilization_inside.log; echo "check_utilization refused 53.75%"; exit 1; }
	@if $(PYTHON) scripts/check_utilization.py $(CASES)/channels.def --block part_small \
	  --lef $(CASES)/cells.lef $(CASES)/blocks.lef > $(TEST_TARGETS_DIR)/channels.log; then \
	  cat $(TEST_TARGETS_DIR)/channels.log; echo "check_utilization passed a wide channel"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/channels.log,"u_probe0 east channel: 30.00")
	@if $(PYTHON) scripts/check_ir.py $(CASES)/ir_probe.json $(CASES)/ir_top.json > $(TEST_TARGETS_DIR)/ir.log; then \
	  cat $(TEST_TARGETS_DIR)/ir.log; echo "check_ir passed a high drop"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/ir.log,"VDD .* 3.5000" "VSS .* missing")
	@if $(PYTHON) scripts/check_ir.py $(CASES)/ir_probe.json $(CASES)/ir_no_figure.json > $(TEST_TARGETS_DIR)/ir_figure.log; then \
	  cat $(TEST_TARGETS_DIR)/ir_figure.log; echo "check_ir passed a report without its figure"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/ir_figure.log,"no figure ir_drop_pct")
	@if $(PYTHON) scripts/check_hold_margin.py $(CASES)/hold_margin_low.json --margin $(HOLD_MARGIN_NS) \
	  > $(TEST_TARGETS_DIR)/hold_margin.log; then \
	  cat $(TEST_TARGETS_DIR)/hold_margin.log; echo "check_hold_margin passed a hold of 0.015 ns"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/hold_margin.log,"case_top hold shift fast_1p32V_m40C: +0.015 ns.*under 0.020")
	@$(PYTHON) scripts/check_window.py $(CASES)/window_good.csv --window $(WINDOW_NS) \
	  > $(TEST_TARGETS_DIR)/window_good.log \
	  && grep -q "^PASS window clk_link -> clk_core: least margin +0.000 ns" $(TEST_TARGETS_DIR)/window_good.log \
	  || { cat $(TEST_TARGETS_DIR)/window_good.log; echo "check_window refused holds on the window"; exit 1; }
	@if $(PYTHON) scripts/check_window.py $(CASES)/window_bad.csv --window $(WINDOW_NS) \
	  > $(TEST_TARGETS_DIR)/window_bad.log; then \
	  cat $(TEST_TARGETS_DIR)/window_bad.log; echo "check_window passed a hold of 0.100 ns at fast"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/window_bad.log,"window clk_adc -> clk_core capture fast: +0.100 ns.*under 0.15",1)
	@if $(PYTHON) scripts/check_window.py $(CASES)/window_cut.csv --window $(WINDOW_NS) \
	  > $(TEST_TARGETS_DIR)/window_cut.log; then \
	  cat $(TEST_TARGETS_DIR)/window_cut.log; echo "check_window passed a row without its last column"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/window_cut.log,"window_cut.csv:12: 8 fields")
	@if $(PYTHON) scripts/check_window.py $(CASES)/window_included_bad.csv --window $(WINDOW_NS) --included shift capture \
	  > $(TEST_TARGETS_DIR)/window_included.log; then \
	  cat $(TEST_TARGETS_DIR)/window_included.log; echo "check_window passed a test-mode hold under the window it holds"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/window_included.log,"window clk_adc -> clk_core capture fast: -0.010 ns.*with the window in the constraints",1)
	@if $(PYTHON) scripts/check_window.py $(CASES)/window_included_bad.csv --window $(WINDOW_NS) --included shift \
	  capture:clk_adc:clk_core > $(TEST_TARGETS_DIR)/window_included_pair.log; then \
	  cat $(TEST_TARGETS_DIR)/window_included_pair.log; echo "check_window passed a pair's hold under the window it holds"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/window_included_pair.log,"window clk_adc -> clk_core capture fast: -0.010 ns.*with the window in the constraints")
	@$(PYTHON) scripts/check_power.py --probe $(CASES)/power/good/probe --top $(CASES)/power/good/top \
	  --probe-max $(POWER_PROBE_MAX) --block-max $(POWER_BLOCK_MAX) > $(TEST_TARGETS_DIR)/power_good.log \
	  || { cat $(TEST_TARGETS_DIR)/power_good.log; echo "check_power refused power under its targets"; exit 1; }
	@if $(PYTHON) scripts/check_power.py --probe $(CASES)/power/bad/probe --top $(CASES)/power/bad/top \
	  --probe-max $(POWER_PROBE_MAX) --block-max $(POWER_BLOCK_MAX) > $(TEST_TARGETS_DIR)/power_bad.log; then \
	  cat $(TEST_TARGETS_DIR)/power_bad.log; echo "check_power passed 18 and 112 mW"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/power_bad.log,"partition workload power 18.00 mW" \
	  "whole block workload power 112.00 mW",2)
	@if $(PYTHON) scripts/check_power.py --probe $(CASES)/power/cut/probe --top $(CASES)/power/cut/top \
	  --probe-max $(POWER_PROBE_MAX) --block-max $(POWER_BLOCK_MAX) > $(TEST_TARGETS_DIR)/power_cut.log; then \
	  cat $(TEST_TARGETS_DIR)/power_cut.log; echo "check_power passed a report without its clock figure"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/power_cut.log,"no figure clock_power_mw")
	@if $(PYTHON) scripts/check_power.py --probe $(CASES)/power/aim/probe --top $(CASES)/power/aim/top \
	  --probe-max $(POWER_PROBE_MAX) --block-max $(POWER_BLOCK_MAX) $(POWER_BLOCK_AIM) \
	  --top-clock-max $(POWER_TOP_CLOCK_MAX) --top-area-max $(TOP_CELL_AREA_MAX) > $(TEST_TARGETS_DIR)/power_aim.log; then \
	  cat $(TEST_TARGETS_DIR)/power_aim.log; echo "check_power passed 11.5 mW of clock and 620,000 um2"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/power_aim.log,"whole block workload power 96.50 mW. at most 74.82" \
	  "fcp_top clock network power 11.50 mW" "fcp_top cell area 620000 um2",3)
	@if $(PYTHON) scripts/check_gate_drive.py tests/cases/floorplan/bad.def > $(TEST_TARGETS_DIR)/gate_drive.log; then \
	  cat $(TEST_TARGETS_DIR)/gate_drive.log; echo "check_gate_drive passed a gate driving two flops"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/gate_drive.log,"2 not driving exactly one clock tree cell")
	@if $(PYTHON) scripts/check_gate_drive.py $(CASES)/gate_trees.def --plan $(CASES)/gate_trees.csv \
	  > $(TEST_TARGETS_DIR)/gate_trees.log; then \
	  cat $(TEST_TARGETS_DIR)/gate_trees.log; echo "check_gate_drive passed a flop behind one inverter"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/gate_trees.log,"1 of 3 clock gates reach a register through an odd",1)
	@grep -q "^$(CASES)/gate_trees.def: 2 of 3 clock gates off the plan's tree levels.*(reported only)" $(TEST_TARGETS_DIR)/gate_trees.log \
	  || { cat $(TEST_TARGETS_DIR)/gate_trees.log; echo "check_gate_drive missed the levels against the plan"; exit 1; }
	@if $(PYTHON) scripts/check_gate_drive.py $(CASES)/gate_trees.def --plan $(CASES)/gate_trees.csv --hold-plan \
	  > $(TEST_TARGETS_DIR)/gate_plan.log; then \
	  cat $(TEST_TARGETS_DIR)/gate_plan.log; echo "check_gate_drive passed trees off their plan"; exit 1; fi
	@$(call refused_only,$(TEST_TARGETS_DIR)/gate_plan.log,"reach a register through an odd" \
	  "2 of 3 clock gates off the plan's tree levels",2)
	@if $(PYTHON) scripts/clock_report.py --netlist $(CASES)/clock_report/fcp_top.v --power $(CASES)/clock_report/power \
	  --report $(CASES)/clock_report/report.json --liberty $(call target_libs,typ) --views $(CASES)/clock_report/views \
	  --arrivals $(foreach c,$(TARGET_CORNERS),$(CASES)/clock_report/func_$(c).txt) \
	  --hold $(CASES)/clock_report/hold_func_slow.txt $(CASES)/clock_report/hold_shift_fast.txt \
	  --def $(CASES)/clock_report/final.def --lef $(TARGET_CELL_LEF) --blocks 0 > $(TEST_TARGETS_DIR)/clock_report.log; then \
	  cat $(TEST_TARGETS_DIR)/clock_report.log; echo "clock_report passed a doctored top"; exit 1; fi
	@$(call refused,$(TEST_TARGETS_DIR)/clock_report.log,"clock cell hold7 (sg13g2_buf_1) fits no part" \
	  "instances.tsv:3: cannot read" "cannot read the fast view" "hold_shift_fast.txt: cut off" \
	  "fast clock_branch_core_fit_northeast: no arrival of clk_core at u_held/CLK")
	@echo "test-targets: every check refused its bad input"

# The port report summaries, the port report script on a top without
# partitions, and the north band count on the hold-fix case, where the band
# holds two of the three hold-fix cells.
PORT_CASES := tests/cases/port_reports
TEST_PORTS_DIR := $(PORTS_DIR)/test

.PHONY: test-port-reports
test-port-reports:
	@mkdir -p $(TEST_PORTS_DIR)
	@if $(PYTHON) scripts/check_port_reports.py $(PORT_CASES)/func_slow.txt $(PORT_CASES)/func_fast.txt \
	  $(PORT_CASES)/capture_slow.txt > $(TEST_PORTS_DIR)/summaries.log; then \
	  cat $(TEST_PORTS_DIR)/summaries.log; echo "check_port_reports passed bad summaries"; exit 1; fi
	@$(call refused,$(TEST_PORTS_DIR)/summaries.log,"adc2_data hold -0.1200 ns" "captured on the rise edge" \
	  "func slow: no sram section" "func slow: no report" "capture slow: no adc section" "cannot read line 12" \
	  "capture slow: .* cut off" "no parasitics for u_probe3" "capture fast: no session" \
	  "func fast: no adc section" "A_DIN hold -0.0150 ns" "2 of 8 pins neither timed nor constant" \
	  "2 RM_IHPSG13_1P_256x64_c2_bm_bist found" "0 RM_IHPSG13_2P_256x32_c2_bm_bist found" \
	  "func fast: 2 drivers with loads have no parasitics" "adc3_valid: 1 of 1 ports untimed for hold" \
	  "u_fit.u_matrix1.u_sram: no timed DIN pin" "u_fit.u_matrix1.u_sram: no timed ADDR pin")
	@if FCP_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib FCP_NETLISTS=$(CASES)/no_block.v \
	  FCP_TOP=fcp_top FCP_BLOCK=fcp_probe FCP_SPEF= FCP_BLOCK_SPEF= FCP_SDC=constraints/fcp_top.sdc FCP_MODE=func \
	  FCP_CORNER=slow FCP_RESULT=$(TEST_PORTS_DIR)/no_block.txt FCP_REPORT=$(TEST_PORTS_DIR)/no_block.rpt \
	  $(PLACER) -threads 1 -exit scripts/port_reports.tcl > $(TEST_PORTS_DIR)/no_block.log 2>&1; then \
	  cat $(TEST_PORTS_DIR)/no_block.log; echo "port_reports.tcl reported a top without partitions"; exit 1; fi
	@grep -q "no instance of fcp_probe" $(TEST_PORTS_DIR)/no_block.log \
	  || { cat $(TEST_PORTS_DIR)/no_block.log; echo "missed: no instance"; exit 1; }
	@$(PYTHON) scripts/check_holdfix.py $(CASES)/holdfix.def --lef $(CASES)/cells.lef --band $(PORT_CASES)/band.json \
	  > $(TEST_PORTS_DIR)/band.log; grep -q "^PASS north band hold-fix cells: 2 cells, 14.5 um2" $(TEST_PORTS_DIR)/band.log \
	  || { cat $(TEST_PORTS_DIR)/band.log; echo "check_holdfix miscounted the band"; exit 1; }
	@for band in band_empty band_missing; do \
	  if $(PYTHON) scripts/check_holdfix.py $(CASES)/holdfix.def --lef $(CASES)/cells.lef --band $(PORT_CASES)/$$band.json \
	    > $(TEST_PORTS_DIR)/$$band.log; then cat $(TEST_PORTS_DIR)/$$band.log; echo "check_holdfix passed $$band"; exit 1; fi; \
	done
	@$(call refused,$(TEST_PORTS_DIR)/band_empty.log,"north band .* holds no standard cells")
	@$(call refused,$(TEST_PORTS_DIR)/band_missing.log,"cannot read regions.north_band")
	@echo "test-port-reports: every check refused its bad input"

# LOCKSTEP WITH RELEASE 1.1
# Every bench run of the RTL with release 1.1's RTL beside it (renamed
# r11_*, tests/reference), bound into fcp_top: ports in every cycle, the
# gated registers as the gate tables say. The workload run also counts each
# gate's enable, which gives the load duty. The fault test drops the flush
# term of one enable and must see a mismatch.
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_TABLES := rtl/clock_gates_probe.csv rtl/clock_gates_top.csv
LOCKSTEP_RUNS = $(shell $(PYTHON) -c "import json; print(len(json.load(open('designs/fcp_top.json'))['bench']['plusargs']))")
LOCKSTEP_FAULT_DIR := $(BUILD)/lockstep_fault
LOCKSTEP_FAULT_RUN := test=valid_mismatch

.PHONY: lockstep test-lockstep-fault
lockstep:
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) scripts/lockstep.py -o $(LOCKSTEP_DIR)/fcp_lockstep.sv $(LOCKSTEP_TABLES)
	BENCH_LOGS=$(LOCKSTEP_DIR)/runs BENCH_EXTRA_FILES="tests/reference/release_1_1_rtl.sv $(LOCKSTEP_DIR)/fcp_lockstep.sv" \
	  tools/run_bench.sh designs/fcp_top.json > $(LOCKSTEP_DIR)/bench.log 2>&1; cat $(LOCKSTEP_DIR)/bench.log
	$(PYTHON) scripts/check_lockstep.py $(LOCKSTEP_DIR)/runs --tables $(LOCKSTEP_TABLES) \
	  --expect-runs $(LOCKSTEP_RUNS) --duty $(LOCKSTEP_DIR)/duty.csv

test-lockstep-fault:
	rm -rf $(LOCKSTEP_FAULT_DIR)
	mkdir -p $(LOCKSTEP_FAULT_DIR)/rtl
	sed 's/assign vector_enable = ~flush & (load | (busy & ~finish));/assign vector_enable = load | (busy \& ~finish);/' \
	  rtl/probe/fcp_probe_cordic.sv > $(LOCKSTEP_FAULT_DIR)/rtl/fcp_probe_cordic.sv
	! cmp -s rtl/probe/fcp_probe_cordic.sv $(LOCKSTEP_FAULT_DIR)/rtl/fcp_probe_cordic.sv \
	  || { echo "test-lockstep-fault: the enable to break was not found"; exit 1; }
	$(PYTHON) -c "import json; d = json.load(open('designs/fcp_top.json')); \
	  d['files'] = [f.replace('rtl/probe/fcp_probe_cordic.sv', '$(LOCKSTEP_FAULT_DIR)/rtl/fcp_probe_cordic.sv') for f in d['files']]; \
	  d['bench']['plusargs'] = [a for a in d['bench']['plusargs'] if a.startswith('+$(LOCKSTEP_FAULT_RUN) ')]; \
	  json.dump(d, open('$(LOCKSTEP_FAULT_DIR)/design.json', 'w'))"
	$(PYTHON) scripts/lockstep.py -o $(LOCKSTEP_FAULT_DIR)/fcp_lockstep.sv $(LOCKSTEP_TABLES)
	-BENCH_LOGS=$(LOCKSTEP_FAULT_DIR)/runs BENCH_EXTRA_FILES="tests/reference/release_1_1_rtl.sv $(LOCKSTEP_FAULT_DIR)/fcp_lockstep.sv" \
	  tools/run_bench.sh $(LOCKSTEP_FAULT_DIR)/design.json > $(LOCKSTEP_FAULT_DIR)/bench.log 2>&1
	if $(PYTHON) scripts/check_lockstep.py $(LOCKSTEP_FAULT_DIR)/runs --tables $(LOCKSTEP_TABLES) --expect-runs 1 \
	  > $(LOCKSTEP_FAULT_DIR)/check.log; then cat $(LOCKSTEP_FAULT_DIR)/check.log; \
	  echo "test-lockstep-fault: an enable without its flush term passed"; exit 1; fi
	grep -q "LOCKSTEP MISMATCH .*u_cordic\.[xyz]" $(LOCKSTEP_FAULT_DIR)/runs/*.log \
	  || { cat $(LOCKSTEP_FAULT_DIR)/check.log; echo "test-lockstep-fault: no mismatch on the vector registers"; exit 1; }
	@echo "test-lockstep-fault: the enable without its flush term was refused"

# HOLD SURVEY
# The partition's hold cells and the slack their ends had before repair
# (flow/hold_survey.tcl, run 039), on a database of a built release:
# SURVEY_DB=<.../4_1_cts.odb or 6_final.odb>, HOLD_SURVEY_ESTIMATE=placement
# or global_routing.
HOLD_SURVEY_ESTIMATE ?= placement

.PHONY: hold-survey
hold-survey:
	$(call need,$(SURVEY_DB))
	@mkdir -p $(SURVEY_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FCP_SDC=$(abspath $(probe_SDC)) FCP_FLOW_DIR=$(CURDIR)/flow \
	FCP_DB=$(SURVEY_DB) FCP_ESTIMATE=$(HOLD_SURVEY_ESTIMATE) \
	$(PLACER) -threads 4 -exit flow/hold_survey.tcl | tee $(SURVEY_DIR)/hold_survey_$(notdir $(basename $(SURVEY_DB))).txt
